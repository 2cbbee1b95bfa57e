// Input and beat-1 registers
module dlc_slice_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         slice_ready,
    input  wire         lk_valid,
    output reg          lk_ready,
    input  wire         lk_write,
    input  wire [7:0]   lk_id,
    input  wire [24:0]  lk_tag,
    input  wire [4:0]   lk_set,
    input  wire [1:0]   lk_line,
    input  wire [255:0] lk_data,
    input  wire [31:0]  lk_mask,
    input  wire         lk_last,
    input  wire         ir_issue,
    input  wire         beat1_take,
    output reg          ir_valid,
    output reg          ir_write,
    output reg  [7:0]   ir_id,
    output reg  [24:0]  ir_tag,
    output reg  [4:0]   ir_set,
    output reg  [1:0]   ir_line,
    output reg          ir_full,
    output reg  [255:0] ir_data,
    output reg  [31:0]  ir_mask,
    output reg          beat1_valid,
    output reg          beat1_full,
    output reg  [255:0] beat1_data,
    output reg  [31:0]  beat1_mask
);

    // Beat 1 of a write has its own register so that both beats can be taken back to back.
    reg  expect_beat1;
    wire take;
    wire take_beat0;
    wire take_beat1;
    wire take_start;
    wire ir_valid_next;
    wire beat1_valid_next;
    wire expect_next;
    wire ir_clk;
    wire beat1_clk;

    assign take = lk_valid & lk_ready;
    assign take_beat0 = take & lk_write & ~lk_last;
    assign take_beat1 = take & lk_write & lk_last;
    assign take_start = take & ~take_beat1;

    assign ir_valid_next = take_start | (ir_valid & ~ir_issue);
    assign beat1_valid_next = take_beat1 | (beat1_valid & ~beat1_take);
    assign expect_next = take ? take_beat0 : expect_beat1;

    // Handshake and control
    always @(posedge clk) begin
        if (!rst_n) begin
            lk_ready <= 1'b0;
            ir_valid <= 1'b0;
            beat1_valid <= 1'b0;
            expect_beat1 <= 1'b0;
        end else begin
            lk_ready <= slice_ready & (expect_next ? ~beat1_valid_next : ~ir_valid_next);
            ir_valid <= ir_valid_next;
            beat1_valid <= beat1_valid_next;
            expect_beat1 <= expect_next;
        end
    end

    // Request fields
    always @(posedge clk) begin
        if (take_start) begin
            ir_write <= lk_write;
            ir_id <= lk_id;
            ir_tag <= lk_tag;
            ir_set <= lk_set;
            ir_line <= lk_line;
        end
    end

    // Beat 0 write data
    dlc_clock_gate u_ir_gate (
        .clk         (clk),
        .enable      (take_beat0),
        .test_enable (scan_en),
        .gated_clk   (ir_clk)
    );

    always @(posedge ir_clk) begin
        ir_data <= lk_data;
        ir_mask <= lk_mask;
        ir_full <= &lk_mask;
    end

    // Beat 1 write data
    dlc_clock_gate u_beat1_gate (
        .clk         (clk),
        .enable      (take_beat1),
        .test_enable (scan_en),
        .gated_clk   (beat1_clk)
    );

    always @(posedge beat1_clk) begin
        beat1_data <= lk_data;
        beat1_mask <= lk_mask;
        beat1_full <= &lk_mask;
    end

endmodule
