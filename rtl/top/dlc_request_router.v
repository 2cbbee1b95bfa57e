// Request router. Every accepted beat lands in the input register, which drives the lookup ports
// of all four slices, and only the slice named by addr[9:8] sees lk_valid. A skid register takes
// the beat that arrives while the input register waits on a busy slice, so req_ready is registered
// and the channel still carries one beat a cycle.
module dlc_request_router (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         accept_enable,
    input  wire         accept_block,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    // Requests are line aligned, so the byte offset is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   req_id,
    input  wire [255:0] req_data,
    input  wire [31:0]  req_mask,
    output wire [3:0]   lk_valid,
    input  wire [3:0]   lk_ready,
    output wire         lk_write,
    output wire [7:0]   lk_id,
    output wire [24:0]  lk_tag,
    output wire [4:0]   lk_set,
    output wire [1:0]   lk_line,
    output wire [255:0] lk_data,
    output wire [31:0]  lk_mask,
    output wire         lk_last,
    output wire         request_accepted,
    output wire [3:0]   lookup_sent
);

    localparam WIDTH = 330;

    reg  [3:0]       input_select;
    reg  [WIDTH-1:0] input_beat;
    reg  [3:0]       skid_select;
    reg  [WIDTH-1:0] skid_beat;
    reg              second_beat;
    reg  [3:0]       write_select;
    reg              ready_flop;

    wire             accept;
    wire             pin_last;
    wire [3:0]       pin_decode;
    wire [3:0]       pin_select;
    wire [WIDTH-1:0] pin_beat;
    wire             input_valid;
    wire             skid_valid;
    wire             input_moves;
    wire             input_free;
    wire             skid_valid_next;
    wire             input_load;
    wire             skid_load;
    wire             input_clk;
    wire             skid_clk;

    // A BIST start blocks the channel in the cycle it is accepted, so no request slips in while the
    // start takes effect.
    assign req_ready = ready_flop & ~accept_block;
    assign accept = req_valid & req_ready;

    // Slice of the beat
    assign pin_decode[0] = (req_addr[9:8] == 2'd0);
    assign pin_decode[1] = (req_addr[9:8] == 2'd1);
    assign pin_decode[2] = (req_addr[9:8] == 2'd2);
    assign pin_decode[3] = (req_addr[9:8] == 2'd3);
    assign pin_select = second_beat ? write_select : pin_decode;
    assign pin_last = ~req_write | second_beat;
    assign pin_beat = {req_write, req_id, req_addr[39:15], req_addr[14:10], req_addr[7:6], req_data, req_mask, pin_last};

    // Input and skid registers
    assign input_valid = |input_select;
    assign skid_valid = |skid_select;
    assign input_moves = |(input_select & lk_ready);
    assign input_free = ~input_valid | input_moves;
    assign skid_valid_next = input_free ? 1'b0 : (skid_valid | accept);

    always @(posedge clk) begin
        if (!rst_n) begin
            input_select <= 4'b0;
            skid_select <= 4'b0;
            ready_flop <= 1'b0;
            second_beat <= 1'b0;
        end else begin
            if (input_free) begin
                if (skid_valid) begin
                    input_select <= skid_select;
                end else if (accept) begin
                    input_select <= pin_select;
                end else begin
                    input_select <= 4'b0;
                end
                skid_select <= 4'b0;
            end else if (accept) begin
                skid_select <= pin_select;
            end
            ready_flop <= accept_enable & ~skid_valid_next;
            if (accept & req_write) begin
                second_beat <= ~second_beat;
            end
        end
    end

    always @(posedge clk) begin
        if (accept & ~second_beat) begin
            write_select <= pin_decode;
        end
    end

    // Beat registers
    assign input_load = input_free & (skid_valid | accept);
    assign skid_load = ~input_free & accept;

    dlc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_beat <= skid_valid ? skid_beat : pin_beat;
    end

    dlc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= pin_beat;
    end

    // Lookup ports
    assign lk_valid = input_select;
    assign lk_write = input_beat[329];
    assign lk_id = input_beat[328:321];
    assign lk_tag = input_beat[320:296];
    assign lk_set = input_beat[295:291];
    assign lk_line = input_beat[290:289];
    assign lk_data = input_beat[288:33];
    assign lk_mask = input_beat[32:1];
    assign lk_last = input_beat[0];

    assign request_accepted = accept;
    assign lookup_sent = input_select & lk_ready & {4{lk_last}};

endmodule
