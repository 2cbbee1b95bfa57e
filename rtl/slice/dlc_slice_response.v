// Response output and skid buffer
module dlc_slice_response (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   reserve,
    input  wire         pend_valid,
    input  wire         pend_write,
    input  wire         pend_last,
    input  wire [7:0]   pend_id,
    input  wire [255:0] read_data,
    output reg  [2:0]   free,
    output reg          rsp_valid,
    input  wire         rsp_ready,
    output reg  [7:0]   rsp_id,
    output reg          rsp_write,
    output reg          rsp_last,
    output reg  [255:0] rsp_data
);

    // Four beats in flight sustain a line every two cycles with a registered credit count, so the
    // output register has three skid entries behind it. A hit reserves its beats before its first
    // data macro cycle.
    reg          beat_valid;
    reg          beat_write;
    reg          beat_last;
    reg  [7:0]   beat_id;
    reg  [1:0]   skid_count;
    reg  [1:0]   skid_head;
    reg  [1:0]   skid_tail;
    wire [265:0] skid_entry [0:2];
    wire [265:0] skid_head_entry;
    wire [255:0] beat_data;
    wire         transfer;
    wire         output_free;
    wire         skid_pop;
    wire         skid_push;
    wire         output_load;
    wire         output_clk;
    wire [2:0]   skid_clk;
    wire [2:0]   skid_load;
    genvar       entry;

    // Beat from the data macros
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= pend_valid;
        end
    end

    always @(posedge clk) begin
        if (pend_valid) begin
            beat_write <= pend_write;
            beat_last <= pend_last;
            beat_id <= pend_id;
        end
    end

    // Write acknowledge, no data
    assign beat_data = beat_write ? 256'd0 : read_data;

    assign transfer = rsp_valid & rsp_ready;
    assign output_free = ~rsp_valid | rsp_ready;
    assign skid_pop = output_free & (skid_count != 2'd0);
    assign skid_push = beat_valid & ~(output_free & (skid_count == 2'd0));
    assign output_load = output_free & ((skid_count != 2'd0) | beat_valid);

    // Credits and skid pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            free <= 3'd4;
            rsp_valid <= 1'b0;
            skid_count <= 2'd0;
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
        end else begin
            free <= free - {1'b0, reserve} + {2'b00, transfer};
            if (output_free) begin
                rsp_valid <= (skid_count != 2'd0) | beat_valid;
            end
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_push) begin
                skid_tail <= (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;
            end
            if (skid_pop) begin
                skid_head <= (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
            end
        end
    end

    // Skid entries
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_skid
            assign skid_load[entry] = skid_push & (skid_tail == entry);

            dlc_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (skid_load[entry]),
                .test_enable (scan_en),
                .gated_clk   (skid_clk[entry])
            );

            reg [265:0] skid_beat;

            always @(posedge skid_clk[entry]) begin
                skid_beat <= {beat_id, beat_write, beat_last, beat_data};
            end

            assign skid_entry[entry] = skid_beat;
        end
    endgenerate

    assign skid_head_entry = skid_entry[skid_head];

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_id <= 8'd0;
            rsp_write <= 1'b0;
            rsp_last <= 1'b0;
        end else if (output_load) begin
            rsp_id <= skid_pop ? skid_head_entry[265:258] : beat_id;
            rsp_write <= skid_pop ? skid_head_entry[257] : beat_write;
            rsp_last <= skid_pop ? skid_head_entry[256] : beat_last;
        end
    end

    dlc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        rsp_data <= skid_pop ? skid_head_entry[255:0] : beat_data;
    end

endmodule
