// netlist scan shift
`timescale 1ns/1ps

module scan_shift_tb;
    // chain definitions
    `include "scan_cells.svh"

    localparam int SEQUENCE_LENGTH = 65535;
    localparam int SNAPSHOTS = 16;
    localparam int UNLOAD_EXTRA = 64;

    logic clock = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    dlc_top dut (
        .clk        (clock),
        .rst_n      (HELD_rst_n),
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
        .csr_rst_n  (HELD_csr_rst_n),
        .csr_req    (1'b0),
        .csr_write  (1'b0),
        .csr_addr   (8'd0),
        .csr_wdata  (32'd0),
        .tck        (clock),
        .trst_n     (HELD_trst_n),
        .tap_tms    (HELD_tap_tms),
        .tap_tdi    (1'b0),
        .test_mode  (HELD_test_mode),
        .scan_en    (HELD_scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Each chain shifts its own stretch of one maximal-length sequence of degree 16. Chains start a sixteenth of
    // the period apart, so the 16 bits that a cell holds over 16 successive loads name that cell alone, and a
    // cell out of order, on another chain or read at the wrong polarity cannot match its definition.
    bit [SEQUENCE_LENGTH-1:0] sequence_bits;
    int spacing;

    function automatic logic stream(int chain, int step);
        return sequence_bits[(chain * spacing + step) % SEQUENCE_LENGTH];
    endfunction

    logic observed [CHAINS][];
    int cell_misses [CELLS];
    int cell_inverted [CELLS];

    // output delay and polarity
    function automatic int matching_delay(int chain, int steps, output logic inverted);
        for (int delay = 0; delay + UNLOAD_EXTRA <= steps; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit matched = 1'b1;
                for (int step = delay; step < steps && matched; step++) begin
                    if (observed[chain][step] !== (stream(chain, step - delay) ^ polarity[0])) begin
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
        logic [15:0] state;
        int steps;
        int failed;
        int shortest;

        state = 16'h0001;
        for (int bit_index = 0; bit_index < SEQUENCE_LENGTH; bit_index++) begin
            sequence_bits[bit_index] = state[0];
            state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
        spacing = SEQUENCE_LENGTH / CHAINS;
        if (LONGEST > spacing) begin
            $display("SCAN SHIFT FAIL: chains of %0d cells are too long for codes %0d apart", LONGEST, spacing);
            $finish;
        end

        steps = LONGEST + SNAPSHOTS + UNLOAD_EXTRA;
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain] = new[steps];
        end

        // shift
        for (int step = 0; step < steps; step++) begin
            clock = 1'b0;
            #(INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[SCAN_IN_BIT[chain]] = stream(chain, step);
            end
            #(STROBE_TIME - INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][step] = scan_out[SCAN_OUT_BIT[chain]];
            end
            if (step >= LONGEST && step < LONGEST + SNAPSHOTS) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    for (int position = 0; position < LENGTH[chain]; position++) begin
                        int index;
                        logic expected;
                        index = FIRST_CELL[chain] + position;
                        expected = stream(chain, step - 1 - position) ^ CELL_INVERTED[index];
                        if (cell_bit[index] !== expected) begin
                            cell_misses[index]++;
                            cell_inverted[index] += (cell_bit[index] === !expected);
                        end
                    end
                end
            end
            #(CLOCK_RISE - STROBE_TIME) clock = 1'b1;
            #(PERIOD - CLOCK_RISE);
        end

        // chain length, inversion and cells
        failed = 0;
        shortest = LONGEST;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int misplaced;
            int first;
            bit unloaded;
            shortest = (LENGTH[chain] < shortest) ? LENGTH[chain] : shortest;
            unloaded = 1'b1;
            for (int step = LENGTH[chain]; step < steps; step++) begin
                if (observed[chain][step] !== (stream(chain, step - LENGTH[chain]) ^ INVERSION[chain])) begin
                    unloaded = 1'b0;
                end
            end
            misplaced = 0;
            first = -1;
            for (int position = 0; position < LENGTH[chain]; position++) begin
                if (cell_misses[FIRST_CELL[chain] + position] > 0) begin
                    misplaced++;
                    first = (first < 0) ? position : first;
                end
            end
            if (!unloaded) begin
                logic inverted;
                int delay;
                delay = matching_delay(chain, steps, inverted);
                if (delay < 0) begin
                    $display("chain %0d: scan_out[%0d] does not follow scan_in[%0d] (defined: %0d cells%s)", chain,
                             SCAN_OUT_BIT[chain], SCAN_IN_BIT[chain], LENGTH[chain],
                             INVERSION[chain] ? ", inverted" : "");
                end else begin
                    $display("chain %0d: unloads after %0d shifts%s, defined as %0d cells%s", chain, delay,
                             inverted ? ", inverted" : "", LENGTH[chain], INVERSION[chain] ? ", inverted" : "");
                end
            end
            if (misplaced > 0) begin
                int index;
                index = FIRST_CELL[chain] + first;
                $display("chain %0d: %0d of %0d cells do not hold their defined bits, first cell %0d %s (%s)", chain,
                         misplaced, LENGTH[chain], first, cell_name(index),
                         (cell_inverted[index] == SNAPSHOTS) ? "inverted against its definition" :
                         $sformatf("wrong at %0d of %0d loads", cell_misses[index], SNAPSHOTS));
            end
            failed += (!unloaded || misplaced > 0);
        end

        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains of %0d to %0d cells as %s defines them, each of the %0d cells held its bit at %0d loads and every chain unloaded after its length at its inversion (%0d shifts)",
                     CHAINS, shortest, LONGEST, DEFINITIONS, CELLS, SNAPSHOTS, steps);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains differ from their definitions", failed, CHAINS);
        end
        $finish;
    end
endmodule
