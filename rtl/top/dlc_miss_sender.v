// Decompression request sender. It sends one request for each allocated entry, lowest entry first,
// with {epoch, entry} in miss_id, once every write-back of its group queued before the allocation
// has retired on wb_done. The epoch flips each time a core reset ends, so a fill still on its way
// from before the reset names the old epoch and is dropped. The epoch is cleared only when the
// register-port reset comes with the core reset, as at power-up.
module dlc_miss_sender #(
    parameter DEPTH = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                power_on_rst_n,
    input  wire [DEPTH-1:0]    entry_sendable,
    input  wire [32*DEPTH-1:0] entry_group,
    output wire [DEPTH-1:0]    sent_select,
    output reg                 miss_valid,
    input  wire                miss_ready,
    output reg  [31:0]         miss_addr,
    output wire [4:0]          miss_id,
    output reg                 epoch
);

    localparam ENTRY_BITS = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);

    integer i;

    reg              flip_pending;
    reg  [DEPTH-1:0] pick;
    reg              pick_seen;
    reg  [3:0]       pick_entry;
    reg  [31:0]      pick_group;
    wire             load;
    wire             request_clk;
    reg  [ENTRY_BITS:0] request_id;

    // Epoch
    always @(posedge clk) begin
        if (!rst_n) begin
            flip_pending <= 1'b1;
        end else begin
            flip_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n & !power_on_rst_n) begin
            epoch <= 1'b0;
        end else if (rst_n & flip_pending) begin
            epoch <= ~epoch;
        end
    end

    // Lowest sendable entry
    always @(*) begin
        pick = {DEPTH{1'b0}};
        pick_seen = 1'b0;
        pick_entry = 4'd0;
        pick_group = 32'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            pick[i] = entry_sendable[i] & ~pick_seen;
            pick_seen = pick_seen | entry_sendable[i];
        end
        for (i = 0; i < DEPTH; i = i + 1) begin
            pick_entry = pick_entry | ({4{pick[i]}} & i[3:0]);
            pick_group = pick_group | ({32{pick[i]}} & entry_group[32*i +: 32]);
        end
    end

    // Request register at the pins
    assign load = pick_seen & (~miss_valid | miss_ready);
    assign sent_select = load ? pick : {DEPTH{1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_valid <= 1'b0;
        end else if (~miss_valid | miss_ready) begin
            miss_valid <= pick_seen;
        end
    end

    // The gate also opens in reset so that the request starts known.
    dlc_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (!rst_n) begin
            miss_addr <= 32'b0;
            request_id <= {(ENTRY_BITS+1){1'b0}};
        end else begin
            miss_addr <= pick_group;
            request_id <= {epoch, pick_entry[ENTRY_BITS-1:0]};
        end
    end

    // Request id
    assign miss_id[4] = request_id[ENTRY_BITS];
    assign miss_id[ENTRY_BITS-1:0] = request_id[ENTRY_BITS-1:0];

    generate
        if (ENTRY_BITS < 4) begin : g_id_pad
            assign miss_id[3:ENTRY_BITS] = {(4-ENTRY_BITS){1'b0}};
        end
    endgenerate

endmodule
