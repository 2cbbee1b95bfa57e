// Scan shift through every chain of the dlc_top netlist
`timescale 1ns/1ps

module scan_shift_tb;
    localparam int CHAINS = 16;
    localparam int ALTERNATING = 64;
    localparam int WALK_PERIOD = 23;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // Shift mode: every clock at 10 ns and in phase, resets held, functional inputs quiet
    dlc_top dut (
        .clk        (clock),
        .rst_n      (1'b0),
        .req_valid  (1'b0),
        .req_write  (1'b0),
        .req_addr   (40'd0),
        .req_id     (8'd0),
        .req_data   (256'd0),
        .req_mask   (32'd0),
        .rsp_ready  (1'b0),
        .fill_valid (1'b0),
        .fill_id    (5'd0),
        .fill_data  (256'd0),
        .fill_last  (1'b0),
        .miss_ready (1'b0),
        .wb_ready   (1'b0),
        .wb_done    (1'b0),
        .csr_clk    (clock),
        .csr_rst_n  (1'b0),
        .csr_req    (1'b0),
        .csr_write  (1'b0),
        .csr_addr   (8'd0),
        .csr_wdata  (32'd0),
        .tck        (clock),
        .trst_n     (1'b0),
        .tap_tms    (1'b1),
        .tap_tdi    (1'b0),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int length [CHAINS];
    int longest;
    int pattern_bits;
    int steps;
    logic observed [CHAINS][];

    // Alternating bits, then a walking one whose phase differs from chain to chain, so that
    // a wrong length, a lost inversion or two crossed chains all show.
    function automatic logic pattern(int chain, int bit_index);
        if (bit_index < ALTERNATING) begin
            return bit_index[0];
        end
        return ((bit_index - ALTERNATING) % WALK_PERIOD) == chain;
    endfunction

    // The delay and polarity at which a chain's output matches the pattern, or -1
    function automatic int matching_delay(int chain, output logic inverted);
        for (int delay = 0; delay + pattern_bits <= steps; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit matched = 1'b1;
                for (int n = 0; n < pattern_bits && matched; n++) begin
                    if (observed[chain][n + delay] !== (pattern(chain, n) ^ polarity[0])) begin
                        matched = 1'b0;
                    end
                end
                if (matched) begin
                    inverted = polarity[0];
                    return delay;
                end
            end
        end
        inverted = 1'b0;
        return -1;
    endfunction

    initial begin
        int failed;
        string lengths;

        // chain lengths from the chain definitions
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
                $finish;
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        pattern_bits = longest + 2 * ALTERNATING;
        steps = pattern_bits + longest + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain] = new[steps];
        end

        // Each step samples the outputs after the falling edge, sets the inputs and clocks once.
        for (int step = 0; step < steps; step++) begin
            #2;
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][step] = scan_out[chain];
                scan_in[chain] = (step < pattern_bits) ? pattern(chain, step) : 1'b0;
            end
            #3 clock = 1'b1;
            #5 clock = 1'b0;
        end

        // Every SDFH shifts through QN, so a chain of N flops inverts when N is odd.
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expect_inverted;
            bit correct;
            expect_inverted = length[chain][0];
            correct = 1'b1;
            for (int n = 0; n < pattern_bits; n++) begin
                if (observed[chain][n + length[chain]] !== (pattern(chain, n) ^ expect_inverted)) begin
                    correct = 1'b0;
                end
            end
            if (!correct) begin
                logic inverted;
                int delay;
                delay = matching_delay(chain, inverted);
                failed++;
                if (delay < 0) begin
                    $display("chain %0d: the pattern does not arrive at scan_out[%0d] (expected after %0d shifts%s)",
                             chain, chain, length[chain], expect_inverted ? ", inverted" : "");
                end else begin
                    $display("chain %0d: the pattern arrives after %0d shifts%s, expected after %0d%s",
                             chain, delay, inverted ? ", inverted" : "", length[chain],
                             expect_inverted ? ", inverted" : "");
                end
            end
        end

        lengths = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths = {lengths, (chain > 0) ? " " : "", $sformatf("%0d", length[chain])};
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains of %s flops shift %0d pattern bits in %0d cycles", CHAINS, lengths,
                     pattern_bits, steps);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains (lengths %s)", failed, CHAINS, lengths);
        end
        $finish;
    end
endmodule
