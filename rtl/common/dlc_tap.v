// IEEE 1149.1 TAP with private BIST instructions. BIST_CTRL drives the start request level to the
// core's BIST sequencer, BIST_STATUS captures its synchronized state, and BIST_RESULT captures the
// core's copy of the 48 results once done has been seen. The state machine, the instruction and the
// start request sit on flops cleared by trst_n and stay off the scan chains.

module dlc_tap (
    input          tck,
    input          trst_n,
    input          core_rst_n,
    input          tap_tms,
    input          tap_tdi,
    output         tap_tdo,
    output         bist_start,
    input          bist_running,
    input          bist_done,
    input          bist_refused,
    input  [431:0] bist_result
);

    localparam [3:0]  IDCODE       = 4'b0001;
    localparam [3:0]  BIST_CTRL    = 4'b1000;
    localparam [3:0]  BIST_STATUS  = 4'b1001;
    localparam [3:0]  BIST_RESULT  = 4'b1010;
    localparam [31:0] IDCODE_VALUE = 32'h0DC10001;
    localparam        MACROS       = 48;
    localparam        RESULT_WIDTH = 9 * MACROS;

    // State machine and instruction
    wire test_logic_reset;
    wire capture_dr;
    wire shift_dr;
    wire update_dr;
    wire capture_ir;
    wire shift_ir;
    wire update_ir;

    dlc_tap_fsm u_fsm (
        .tck              (tck),
        .trst_n           (trst_n),
        .tms              (tap_tms),
        .test_logic_reset (test_logic_reset),
        .capture_dr       (capture_dr),
        .shift_dr         (shift_dr),
        .update_dr        (update_dr),
        .capture_ir       (capture_ir),
        .shift_ir         (shift_ir),
        .update_ir        (update_ir)
    );

    wire [3:0] instruction;
    wire       ir_out;

    dlc_tap_ir u_ir (
        .tck              (tck),
        .trst_n           (trst_n),
        .tdi              (tap_tdi),
        .test_logic_reset (test_logic_reset),
        .capture_ir       (capture_ir),
        .shift_ir         (shift_ir),
        .update_ir        (update_ir),
        .instruction      (instruction),
        .shift_out        (ir_out)
    );

    wire select_idcode = (instruction == IDCODE);
    wire select_ctrl   = (instruction == BIST_CTRL);
    wire select_status = (instruction == BIST_STATUS);
    wire select_result = (instruction == BIST_RESULT);
    wire select_bypass = !select_idcode && !select_ctrl && !select_status && !select_result;

    // Core status
    wire running_seen;
    wire done_seen;
    wire refused_seen;

    // The core reset pin clears these synchronizers at once, because the core clears its status a
    // few clk cycles later and the TAP must not go on seeing done for two more tck edges.
    dlc_clear_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (core_rst_n),
        .d     ({bist_refused, bist_done, bist_running}),
        .q     ({refused_seen, done_seen, running_seen})
    );

    // The result copy crosses unsynchronized. It is loaded as done rises and changes at no other
    // time, so it is static whenever the synchronized done is high.
    wire [MACROS-1:0] fail_flags;

    genvar k;
    generate
        for (k = 0; k < MACROS; k = k + 1) begin : g_fail
            assign fail_flags[k] = bist_result[9 * k + 8];
        end
    endgenerate

    wire fail_any = done_seen && (|fail_flags);

    // BYPASS
    reg bypass_reg;

    always @(posedge tck) begin
        if (capture_dr && select_bypass) begin
            bypass_reg <= 1'b0;
        end else if (shift_dr && select_bypass) begin
            bypass_reg <= tap_tdi;
        end
    end

    // IDCODE
    reg [31:0] idcode_reg;

    always @(posedge tck) begin
        if (capture_dr && select_idcode) begin
            idcode_reg <= IDCODE_VALUE;
        end else if (shift_dr && select_idcode) begin
            idcode_reg <= {tap_tdi, idcode_reg[31:1]};
        end
    end

    // BIST_CTRL
    reg ctrl_reg;

    always @(posedge tck) begin
        if (capture_dr && select_ctrl) begin
            ctrl_reg <= bist_start;
        end else if (shift_dr && select_ctrl) begin
            ctrl_reg <= tap_tdi;
        end
    end

    wire start_next = test_logic_reset              ? 1'b0 :
                      (update_dr && select_ctrl)    ? ctrl_reg :
                                                      bist_start;

    dlc_async_flop u_start_flop (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (start_next),
        .q     (bist_start)
    );

    // BIST_STATUS
    reg [3:0] status_reg;

    always @(posedge tck) begin
        if (capture_dr && select_status) begin
            status_reg <= {refused_seen, fail_any, done_seen, running_seen};
        end else if (shift_dr && select_status) begin
            status_reg <= {tap_tdi, status_reg[3:1]};
        end
    end

    // BIST_RESULT
    reg [RESULT_WIDTH-1:0] result_reg;

    always @(posedge tck) begin
        if (capture_dr && select_result) begin
            result_reg <= done_seen ? bist_result : {RESULT_WIDTH{1'b0}};
        end else if (shift_dr && select_result) begin
            result_reg <= {tap_tdi, result_reg[RESULT_WIDTH-1:1]};
        end
    end

    // Test data out
    reg dr_out;

    always @(*) begin
        case (1'b1)
            select_idcode: dr_out = idcode_reg[0];
            select_ctrl:   dr_out = ctrl_reg;
            select_status: dr_out = status_reg[0];
            select_result: dr_out = result_reg[0];
            default:       dr_out = bypass_reg;
        endcase
    end

    wire tdo_next = shift_ir ? ir_out :
                    shift_dr ? dr_out :
                               1'b0;

    // TDO on the falling edge
    wire tck_n = ~tck;

    dlc_async_flop u_tdo_flop (
        .clk   (tck_n),
        .rst_n (trst_n),
        .d     (tdo_next),
        .q     (tap_tdo)
    );

endmodule
