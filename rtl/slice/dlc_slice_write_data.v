// Write data and masked-write merge
module dlc_slice_write_data (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         wd0_load,
    input  wire [255:0] ir_data,
    input  wire [31:0]  ir_mask,
    input  wire         ir_full,
    input  wire         beat1_valid,
    input  wire [255:0] beat1_data,
    input  wire [31:0]  beat1_mask,
    input  wire         beat1_full,
    output wire         beat1_take,
    input  wire         release1,
    input  wire         merge_valid,
    input  wire         merge_beat,
    input  wire [255:0] read_data,
    output reg  [255:0] wd0_data,
    output reg  [31:0]  wd0_mask,
    output reg          wd0_full,
    output reg          wd1_valid,
    output reg  [255:0] wd1_data,
    output reg  [31:0]  wd1_mask,
    output reg          wd1_full
);

    // A masked write reads both beats of its line, and each read beat is merged into its register
    // two cycles after the read, in time for its write two cycles later.
    reg          merge_pending;
    reg          merge_pending_beat;
    wire         merge0;
    wire         merge1;
    wire [255:0] merged0;
    wire [255:0] merged1;
    wire         wd0_clk;
    wire         wd1_clk;
    genvar       byte_index;

    // Beat 1 hand-over
    assign beat1_take = beat1_valid & (~wd1_valid | release1);

    always @(posedge clk) begin
        if (!rst_n) begin
            wd1_valid <= 1'b0;
            merge_pending <= 1'b0;
            merge_pending_beat <= 1'b0;
        end else begin
            wd1_valid <= beat1_take | (wd1_valid & ~release1);
            merge_pending <= merge_valid;
            merge_pending_beat <= merge_beat;
        end
    end

    assign merge0 = merge_pending & ~merge_pending_beat;
    assign merge1 = merge_pending & merge_pending_beat;

    // Byte merge
    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_merge
            assign merged0[8*byte_index +: 8] = wd0_mask[byte_index] ? wd0_data[8*byte_index +: 8] : read_data[8*byte_index +: 8];
            assign merged1[8*byte_index +: 8] = wd1_mask[byte_index] ? wd1_data[8*byte_index +: 8] : read_data[8*byte_index +: 8];
        end
    endgenerate

    // Beat 0 register
    dlc_clock_gate u_wd0_gate (
        .clk         (clk),
        .enable      (wd0_load | merge0),
        .test_enable (scan_en),
        .gated_clk   (wd0_clk)
    );

    always @(posedge wd0_clk) begin
        if (wd0_load) begin
            wd0_data <= ir_data;
            wd0_mask <= ir_mask;
            wd0_full <= ir_full;
        end else begin
            wd0_data <= merged0;
        end
    end

    // Beat 1 register
    dlc_clock_gate u_wd1_gate (
        .clk         (clk),
        .enable      (beat1_take | merge1),
        .test_enable (scan_en),
        .gated_clk   (wd1_clk)
    );

    always @(posedge wd1_clk) begin
        if (beat1_take) begin
            wd1_data <= beat1_data;
            wd1_mask <= beat1_mask;
            wd1_full <= beat1_full;
        end else begin
            wd1_data <= merged1;
        end
    end

endmodule
