// BIST sequencer in the core domain. It takes a rise of the TAP's start request only while the
// cache has accepted no request since the core reset, and then holds bist_run to the four slices
// and the top's controller until all of them report done. Any other start is refused and flagged
// until the next accepted start or core reset. The results are copied for the TAP as done rises,
// and the copy changes at no other time.

module dlc_bist_seq (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          start_request,
    input          quiet,
    input  [4:0]   unit_done,
    input  [431:0] bist_result,
    output reg     bist_run,
    output reg     bist_done,
    output reg     bist_fail,
    output reg     bist_refused,
    output reg [431:0] result_copy
);

    localparam MACROS = 48;

    // Start request
    wire request_seen;

    dlc_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_request),
        .q     (request_seen)
    );

    // The synchronizer reads low for two cycles after a reset, so its output counts from the third.
    // A request that was high through the reset is refused at its first valid sample.
    reg [1:0] sync_settle;
    reg       request_valid;
    reg       request_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_settle   <= 2'b00;
            request_valid <= 1'b0;
            request_last  <= 1'b0;
        end else begin
            sync_settle   <= {sync_settle[0], 1'b1};
            request_valid <= sync_settle[1];
            request_last  <= request_seen;
        end
    end

    wire request_first = sync_settle[1] && !request_valid;
    wire request_rise  = request_valid && request_seen && !request_last;
    wire start_ok      = request_rise && quiet && !bist_run;
    wire start_bad     = (request_rise && !start_ok) || (request_first && request_seen);

    // Completion
    reg [4:0]        done_q;
    reg              done_armed;
    reg [MACROS-1:0] fail_flags;

    // Fail flags
    genvar k;
    generate
        for (k = 0; k < MACROS; k = k + 1) begin : g_fail
            always @(posedge clk) begin
                if (!rst_n) begin
                    fail_flags[k] <= 1'b0;
                end else begin
                    fail_flags[k] <= bist_result[9 * k + 8];
                end
            end
        end
    endgenerate

    // Run, done and refusal
    wire all_done = &done_q;
    wire none_done = ~|done_q;
    wire finish = bist_run && done_armed && all_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q       <= 5'd0;
            done_armed   <= 1'b0;
            bist_run     <= 1'b0;
            bist_done    <= 1'b0;
            bist_fail    <= 1'b0;
            bist_refused <= 1'b0;
        end else begin
            done_q <= unit_done;
            if (start_ok) begin
                bist_run     <= 1'b1;
                done_armed   <= 1'b0;
                bist_done    <= 1'b0;
                bist_fail    <= 1'b0;
                bist_refused <= 1'b0;
            end else begin
                if (start_bad) begin
                    bist_refused <= 1'b1;
                end
                // Arm done only once every unit has shown it low, because a new start can come
                // before the units drop their done from the run before.
                if (bist_run && none_done) begin
                    done_armed <= 1'b1;
                end
                if (finish) begin
                    bist_run  <= 1'b0;
                    bist_done <= 1'b1;
                    bist_fail <= |fail_flags;
                end
            end
        end
    end

    // Result copy for the TAP
    // It changes only as done rises, while the TAP sees done low, so the TAP never reads it changing.
    // An accepted start and a core reset leave it alone.
    wire copy_clk;

    dlc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        result_copy <= bist_result;
    end

endmodule
