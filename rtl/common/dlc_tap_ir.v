// TAP instruction register

module dlc_tap_ir (
    input        tck,
    input        trst_n,
    input        tdi,
    input        test_logic_reset,
    input        capture_ir,
    input        shift_ir,
    input        update_ir,
    output [3:0] instruction,
    output       shift_out
);

    localparam [3:0] IDCODE        = 4'b0001;
    localparam [3:0] CAPTURE_VALUE = 4'b0101;

    // Shift stage
    reg [3:0] ir_shift;

    always @(posedge tck) begin
        if (capture_ir) begin
            ir_shift <= CAPTURE_VALUE;
        end else if (shift_ir) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    assign shift_out = ir_shift[0];

    // Update stage
    wire [3:0] next_instruction = test_logic_reset ? IDCODE :
                                  update_ir        ? ir_shift :
                                                     instruction;
    // Store the instruction XOR IDCODE so that trst_n, which clears the flops, selects IDCODE.
    wire [3:0] stored_next = next_instruction ^ IDCODE;
    wire [3:0] stored;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_instruction
            dlc_async_flop u_instruction_flop (
                .clk   (tck),
                .rst_n (trst_n),
                .d     (stored_next[i]),
                .q     (stored[i])
            );
        end
    endgenerate

    assign instruction = stored ^ IDCODE;

endmodule
