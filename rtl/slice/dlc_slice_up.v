// Up-channel message sender. Messages are never interleaved. A grant goes ahead of a waiting miss
// record so that the top can start the install stream, and an eviction follows its grant before
// anything else. A miss of the grant's own set cannot be waiting, because the install read its tags
// only after every such miss was answered.
module dlc_slice_up (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         miss_req,
    input  wire         miss_write,
    input  wire [7:0]   miss_id,
    input  wire [24:0]  miss_tag,
    input  wire [4:0]   miss_set,
    input  wire [1:0]   miss_line,
    input  wire [255:0] wd0_data,
    input  wire [31:0]  wd0_mask,
    input  wire [255:0] wd1_data,
    input  wire [31:0]  wd1_mask,
    output wire         miss_loaded,
    input  wire         grant_req,
    input  wire [3:0]   grant_entry,
    input  wire [24:0]  grant_tag,
    input  wire [4:0]   grant_set,
    input  wire         grant_evict,
    output wire         grant_loaded,
    input  wire [255:0] evict_data,
    output wire         evict_shift,
    output wire [2:0]   evict_beat,
    output reg          up_valid,
    input  wire         up_ready,
    output reg  [2:0]   up_kind,
    output reg  [24:0]  up_tag,
    output reg  [4:0]   up_set,
    output reg  [1:0]   up_line,
    output reg  [7:0]   up_id,
    output reg  [3:0]   up_entry,
    output reg  [255:0] up_data,
    output reg  [31:0]  up_mask,
    output reg          up_last
);

    localparam [2:0] KIND_MISS_READ  = 3'd0;
    localparam [2:0] KIND_MISS_WRITE = 3'd1;
    localparam [2:0] KIND_GRANT      = 3'd2;
    localparam [2:0] KIND_EVICT      = 3'd3;

    // Message order
    reg  [3:0] evict_left;
    reg        write_beat1;
    wire       load_free;
    wire       send_evict;
    wire       send_beat1;
    wire       send_miss;
    wire       send_grant;
    wire       data_load;
    wire       data_clk;

    assign load_free = ~up_valid | up_ready;
    assign send_evict = load_free & (evict_left != 4'd0);
    assign send_beat1 = load_free & write_beat1;
    assign send_grant = load_free & ~send_evict & ~write_beat1 & grant_req;
    assign send_miss = load_free & ~send_evict & ~write_beat1 & ~grant_req & miss_req;

    assign miss_loaded = send_beat1 | (send_miss & ~miss_write);
    assign grant_loaded = send_grant;
    assign evict_shift = send_evict;
    assign evict_beat = 3'd0 - evict_left[2:0];

    // Message control
    always @(posedge clk) begin
        if (!rst_n) begin
            up_valid <= 1'b0;
            up_kind <= KIND_MISS_READ;
            up_set <= 5'd0;
            up_line <= 2'd0;
            up_id <= 8'd0;
            up_entry <= 4'd0;
            up_last <= 1'b0;
            evict_left <= 4'd0;
            write_beat1 <= 1'b0;
        end else begin
            if (load_free) begin
                up_valid <= send_evict | send_beat1 | send_miss | send_grant;
            end
            if (send_evict) begin
                up_kind <= KIND_EVICT;
                up_last <= (evict_left == 4'd1);
                evict_left <= evict_left - 4'd1;
            end else if (send_beat1) begin
                up_last <= 1'b1;
                write_beat1 <= 1'b0;
            end else if (send_miss) begin
                up_kind <= miss_write ? KIND_MISS_WRITE : KIND_MISS_READ;
                up_set <= miss_set;
                up_line <= miss_line;
                up_id <= miss_id;
                up_last <= ~miss_write;
                write_beat1 <= miss_write;
            end else if (send_grant) begin
                up_kind <= KIND_GRANT;
                up_set <= grant_set;
                up_entry <= grant_entry;
                up_last <= 1'b1;
                evict_left <= grant_evict ? 4'd8 : 4'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (send_miss) begin
            up_tag <= miss_tag;
        end else if (send_grant) begin
            up_tag <= grant_tag;
        end
    end

    // Beat data
    assign data_load = send_evict | send_beat1 | (send_miss & miss_write);

    dlc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (send_evict) begin
            up_data <= evict_data;
            up_mask <= 32'hffff_ffff;
        end else if (send_beat1) begin
            up_data <= wd1_data;
            up_mask <= wd1_mask;
        end else begin
            up_data <= wd0_data;
            up_mask <= wd0_mask;
        end
    end

endmodule
