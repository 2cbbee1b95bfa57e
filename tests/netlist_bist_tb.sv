// netlist BIST through the TAP
`timescale 1ns/1ps

module netlist_bist_tb;
    localparam int MACROS = 48;
    localparam int FIELD_BITS = 9;
    localparam int RESULT_BITS = FIELD_BITS * MACROS;
    localparam int TCK_LIMIT = 2500;
    localparam int MISMATCHES_SHOWN = 16;

    logic clk = 1'b0;
    logic csr_clk = 1'b0;
    logic tck = 1'b0;
    logic trst_n = 1'b0;
    logic tap_tms = 1'b1;
    logic tap_tdi = 1'b0;
    wire tap_tdo;

    always #0.5 clk = ~clk;
    always #5 csr_clk = ~csr_clk;
    always #10 tck = ~tck;

    // Functional mode with every functional input quiet, so the cache accepts the start. The vectors carry
    // trst_n alone, and the core and register port resets follow it.
    dlc_top dut (
        .clk        (clk),
        .rst_n      (trst_n),
        .req_valid  (1'b0),
        .req_write  (1'b0),
        .req_addr   (40'd0),
        .req_id     (8'd0),
        .req_data   (256'd0),
        .req_mask   (32'd0),
        .rsp_ready  (1'b1),
        .fill_valid (1'b0),
        .fill_id    (5'd0),
        .fill_data  (256'd0),
        .fill_last  (1'b0),
        .miss_ready (1'b1),
        .wb_ready   (1'b1),
        .wb_done    (1'b0),
        .csr_clk    (csr_clk),
        .csr_rst_n  (trst_n),
        .csr_req    (1'b0),
        .csr_write  (1'b0),
        .csr_addr   (8'd0),
        .csr_wdata  (32'd0),
        .tck        (tck),
        .trst_n     (trst_n),
        .tap_tms    (tap_tms),
        .tap_tdi    (tap_tdi),
        .tap_tdo    (tap_tdo),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   ()
    );

    function automatic string macro_name(int k);
        if (k < 40) begin
            int m = k % 10;
            if (m < 8) begin
                return $sformatf("slice %0d data way %0d %s half", k / 10, m / 2, m[0] ? "upper" : "lower");
            end
            return $sformatf("slice %0d tag ways %0s", k / 10, m == 8 ? "0-1" : "2-3");
        end
        if (k < 44) begin
            return $sformatf("fill staging %0d", k - 40);
        end
        return $sformatf("write-back %0d", k - 44);
    endfunction

    function automatic int macro_rows(int k);
        if (k < 40) begin
            return (k % 10 < 8) ? 256 : 128;
        end
        return (k < 44) ? 128 : 64;
    endfunction

    // Planted faults, with macro K numbered as in the BIST result. +fault=K holds read data bit 5 of macro K at
    // 0, which March C- finds at address 0, its first read of ones. +fault=K +fault_row=A makes bit 5 of row A
    // alone a cell stuck at 0, which the march first reads as 1 at address A.
    int fault = -1;
    int fault_row = -1;
    int errors = 0;

    task automatic plant_fault();
        void'($value$plusargs("fault_row=%d", fault_row));
        if ($value$plusargs("fault=%d", fault)) begin
            if (fault < 0 || fault >= MACROS) begin
                $display("there is no macro %0d to plant a fault in", fault);
                fault = -1;
                errors++;
            end else if (fault_row >= macro_rows(fault)) begin
                $display("macro %0d has no row %0d", fault, fault_row);
                fault = -1;
                errors++;
            end else if (fault_row < 0) begin
                case (fault)
                    0: force dut.u_slice0.\g_data_ram[0].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    1: force dut.u_slice0.\g_data_ram[1].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    2: force dut.u_slice0.\g_data_ram[2].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    3: force dut.u_slice0.\g_data_ram[3].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    4: force dut.u_slice0.\g_data_ram[4].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    5: force dut.u_slice0.\g_data_ram[5].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    6: force dut.u_slice0.\g_data_ram[6].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    7: force dut.u_slice0.\g_data_ram[7].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    8: force dut.u_slice0.\u_tag_ram0.u_macro .rd_out[5] = 1'b0;
                    9: force dut.u_slice0.\u_tag_ram1.u_macro .rd_out[5] = 1'b0;
                    10: force dut.u_slice1.\g_data_ram[0].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    11: force dut.u_slice1.\g_data_ram[1].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    12: force dut.u_slice1.\g_data_ram[2].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    13: force dut.u_slice1.\g_data_ram[3].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    14: force dut.u_slice1.\g_data_ram[4].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    15: force dut.u_slice1.\g_data_ram[5].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    16: force dut.u_slice1.\g_data_ram[6].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    17: force dut.u_slice1.\g_data_ram[7].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    18: force dut.u_slice1.\u_tag_ram0.u_macro .rd_out[5] = 1'b0;
                    19: force dut.u_slice1.\u_tag_ram1.u_macro .rd_out[5] = 1'b0;
                    20: force dut.u_slice2.\g_data_ram[0].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    21: force dut.u_slice2.\g_data_ram[1].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    22: force dut.u_slice2.\g_data_ram[2].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    23: force dut.u_slice2.\g_data_ram[3].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    24: force dut.u_slice2.\g_data_ram[4].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    25: force dut.u_slice2.\g_data_ram[5].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    26: force dut.u_slice2.\g_data_ram[6].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    27: force dut.u_slice2.\g_data_ram[7].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    28: force dut.u_slice2.\u_tag_ram0.u_macro .rd_out[5] = 1'b0;
                    29: force dut.u_slice2.\u_tag_ram1.u_macro .rd_out[5] = 1'b0;
                    30: force dut.u_slice3.\g_data_ram[0].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    31: force dut.u_slice3.\g_data_ram[1].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    32: force dut.u_slice3.\g_data_ram[2].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    33: force dut.u_slice3.\g_data_ram[3].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    34: force dut.u_slice3.\g_data_ram[4].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    35: force dut.u_slice3.\g_data_ram[5].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    36: force dut.u_slice3.\g_data_ram[6].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    37: force dut.u_slice3.\g_data_ram[7].u_data_ram.u_macro .rd_out[5] = 1'b0;
                    38: force dut.u_slice3.\u_tag_ram0.u_macro .rd_out[5] = 1'b0;
                    39: force dut.u_slice3.\u_tag_ram1.u_macro .rd_out[5] = 1'b0;
                    40: force dut.\u_stage_buffer.g_macro[0].u_ram.u_macro .rdata_out[5] = 1'b0;
                    41: force dut.\u_stage_buffer.g_macro[1].u_ram.u_macro .rdata_out[5] = 1'b0;
                    42: force dut.\u_stage_buffer.g_macro[2].u_ram.u_macro .rdata_out[5] = 1'b0;
                    43: force dut.\u_stage_buffer.g_macro[3].u_ram.u_macro .rdata_out[5] = 1'b0;
                    44: force dut.\u_writeback_queue.g_macro[0].u_ram.u_macro .rdata_out[5] = 1'b0;
                    45: force dut.\u_writeback_queue.g_macro[1].u_ram.u_macro .rdata_out[5] = 1'b0;
                    46: force dut.\u_writeback_queue.g_macro[2].u_ram.u_macro .rdata_out[5] = 1'b0;
                    47: force dut.\u_writeback_queue.g_macro[3].u_ram.u_macro .rdata_out[5] = 1'b0;
                endcase
            end
        end else if (fault_row >= 0) begin
            $display("+fault_row needs +fault");
            errors++;
        end
    endtask

    // The stuck cell is cleared at every falling clk edge, after a write and before the next read of the row.
    always @(negedge clk) begin
        if (fault >= 0 && fault_row >= 0) begin
            case (fault)
                0: dut.u_slice0.\g_data_ram[0].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                1: dut.u_slice0.\g_data_ram[1].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                2: dut.u_slice0.\g_data_ram[2].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                3: dut.u_slice0.\g_data_ram[3].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                4: dut.u_slice0.\g_data_ram[4].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                5: dut.u_slice0.\g_data_ram[5].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                6: dut.u_slice0.\g_data_ram[6].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                7: dut.u_slice0.\g_data_ram[7].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                8: dut.u_slice0.\u_tag_ram0.u_macro .memory[fault_row][5] = 1'b0;
                9: dut.u_slice0.\u_tag_ram1.u_macro .memory[fault_row][5] = 1'b0;
                10: dut.u_slice1.\g_data_ram[0].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                11: dut.u_slice1.\g_data_ram[1].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                12: dut.u_slice1.\g_data_ram[2].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                13: dut.u_slice1.\g_data_ram[3].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                14: dut.u_slice1.\g_data_ram[4].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                15: dut.u_slice1.\g_data_ram[5].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                16: dut.u_slice1.\g_data_ram[6].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                17: dut.u_slice1.\g_data_ram[7].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                18: dut.u_slice1.\u_tag_ram0.u_macro .memory[fault_row][5] = 1'b0;
                19: dut.u_slice1.\u_tag_ram1.u_macro .memory[fault_row][5] = 1'b0;
                20: dut.u_slice2.\g_data_ram[0].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                21: dut.u_slice2.\g_data_ram[1].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                22: dut.u_slice2.\g_data_ram[2].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                23: dut.u_slice2.\g_data_ram[3].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                24: dut.u_slice2.\g_data_ram[4].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                25: dut.u_slice2.\g_data_ram[5].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                26: dut.u_slice2.\g_data_ram[6].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                27: dut.u_slice2.\g_data_ram[7].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                28: dut.u_slice2.\u_tag_ram0.u_macro .memory[fault_row][5] = 1'b0;
                29: dut.u_slice2.\u_tag_ram1.u_macro .memory[fault_row][5] = 1'b0;
                30: dut.u_slice3.\g_data_ram[0].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                31: dut.u_slice3.\g_data_ram[1].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                32: dut.u_slice3.\g_data_ram[2].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                33: dut.u_slice3.\g_data_ram[3].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                34: dut.u_slice3.\g_data_ram[4].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                35: dut.u_slice3.\g_data_ram[5].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                36: dut.u_slice3.\g_data_ram[6].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                37: dut.u_slice3.\g_data_ram[7].u_data_ram.u_macro .memory[fault_row][5] = 1'b0;
                38: dut.u_slice3.\u_tag_ram0.u_macro .memory[fault_row][5] = 1'b0;
                39: dut.u_slice3.\u_tag_ram1.u_macro .memory[fault_row][5] = 1'b0;
                40: dut.\u_stage_buffer.g_macro[0].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                41: dut.\u_stage_buffer.g_macro[1].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                42: dut.\u_stage_buffer.g_macro[2].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                43: dut.\u_stage_buffer.g_macro[3].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                44: dut.\u_writeback_queue.g_macro[0].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                45: dut.\u_writeback_queue.g_macro[1].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                46: dut.\u_writeback_queue.g_macro[2].u_ram.u_macro .memory[fault_row][5] = 1'b0;
                47: dut.\u_writeback_queue.g_macro[3].u_ram.u_macro .memory[fault_row][5] = 1'b0;
            endcase
        end
    end

    // TAP state from TMS
    typedef enum {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    function automatic tap_state_t next_state(tap_state_t state, logic tms);
        case (state)
            TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
            SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
            default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    function automatic bit parse_bit(string text, bit allow_x, output logic value);
        if (text == "0" || text == "1") begin
            value = (text == "1");
            return 1'b1;
        end
        value = 1'bx;
        return allow_x && (text == "X");
    endfunction

    // vector replay
    initial begin
        string vectors;
        string line;
        string trst_text;
        string tms_text;
        string tdi_text;
        string tdo_text;
        string extra_text;
        int file;
        int fields;
        int line_number;
        int tck_cycles;
        int compared;
        int mismatches;
        logic trst_value;
        logic tms_value;
        logic tdi_value;
        logic tdo_expected;
        logic tdo;
        tap_state_t state;
        logic [RESULT_BITS-1:0] shifted;
        logic [RESULT_BITS-1:0] result;
        int shift_length;
        int shift_last;
        bit result_read;
        int scan_start;
        int first_load;
        int last_result_bit;
        int failures;
        string failed;

        plant_fault();
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("NETLIST BIST FAIL: no vector file, give +vectors=FILE");
            $finish;
        end
        file = $fopen(vectors, "r");
        if (file == 0) begin
            $display("NETLIST BIST FAIL: cannot open %s", vectors);
            $finish;
        end

        while (errors == 0 && $fgets(line, file) > 0) begin
            line_number++;
            if (line.getc(line.len() - 1) == "\n") begin
                line = line.substr(0, line.len() - 2);
            end
            trst_text = "";
            fields = $sscanf(line, "%s %s %s %s %s", trst_text, tms_text, tdi_text, tdo_text, extra_text);
            if (fields <= 0 || trst_text.getc(0) == "#") begin
                continue;
            end
            if (fields != 4 || !parse_bit(trst_text, 1'b0, trst_value) || !parse_bit(tms_text, 1'b0, tms_value)
                    || !parse_bit(tdi_text, 1'b0, tdi_value) || !parse_bit(tdo_text, 1'b1, tdo_expected)) begin
                $display("%s line %0d is not a vector: %s", vectors, line_number, line);
                errors++;
                break;
            end

            @(negedge tck);
            trst_n = trst_value;
            tap_tms = tms_value;
            tap_tdi = tdi_value;
            @(posedge tck);
            tdo = tap_tdo;
            tck_cycles++;

            // Compare
            if (!$isunknown(tdo_expected)) begin
                compared++;
                if (tdo !== tdo_expected) begin
                    mismatches++;
                    if (mismatches <= MISMATCHES_SHOWN) begin
                        $display("TDO mismatch at TCK cycle %0d (line %0d): %b, expected %b", tck_cycles, line_number,
                                 tdo, tdo_expected);
                    end
                end
            end

            // result read and its span
            if (!trst_value) begin
                state = TEST_LOGIC_RESET;
                continue;
            end
            case (state)
                CAPTURE_DR: shift_length = 0;
                SHIFT_DR: begin
                    if (shift_length < RESULT_BITS) begin
                        shifted[shift_length] = tdo;
                    end
                    shift_length++;
                    shift_last = tck_cycles;
                end
                UPDATE_DR: begin
                    if (shift_length == RESULT_BITS) begin
                        result = shifted;
                        result_read = 1'b1;
                        last_result_bit = shift_last;
                    end
                end
                SELECT_IR: begin
                    if (!tms_value && first_load == 0) begin
                        first_load = scan_start;
                    end
                end
                default: ;
            endcase
            if (tms_value && (state == RUN_TEST_IDLE || state == UPDATE_DR || state == UPDATE_IR)) begin
                scan_start = tck_cycles;
            end
            state = next_state(state, tms_value);
        end
        $fclose(file);

        // results per macro
        if (result_read) begin
            for (int k = 0; k < MACROS; k++) begin
                logic [FIELD_BITS-1:0] field;
                field = result[FIELD_BITS * k +: FIELD_BITS];
                if (field[FIELD_BITS-1] !== 1'b0) begin
                    failures++;
                    if ($isunknown(field)) begin
                        $display("macro %0d (%s): result %b is unknown", k, macro_name(k), field);
                        failed = {failed, $sformatf("macro %0d unknown, ", k)};
                    end else begin
                        $display("macro %0d (%s): fail, first failing address %0d", k, macro_name(k),
                                 field[FIELD_BITS-2:0]);
                        failed = {failed, $sformatf("macro %0d failed at address %0d, ", k, field[FIELD_BITS-2:0])};
                    end
                end
            end
        end else if (errors == 0) begin
            $display("the vectors read no BIST_RESULT of %0d bits", RESULT_BITS);
            errors++;
        end
        if (compared == 0 && errors == 0) begin
            $display("the vectors compare no TDO bit");
            errors++;
        end
        if (tck_cycles > TCK_LIMIT) begin
            $display("the vectors take %0d TCK cycles, over the limit of %0d", tck_cycles, TCK_LIMIT);
            errors++;
        end

        if (result_read && first_load > 0) begin
            $display("FIGURE bist_tck_cycles %0d", last_result_bit - first_load + 1);
        end
        if (errors == 0 && mismatches == 0 && failures == 0) begin
            $display("NETLIST BIST PASS: %0d macros pass, %0d TDO bits compared over %0d TCK cycles (limit %0d)",
                     MACROS, compared, tck_cycles, TCK_LIMIT);
        end else if (errors == 0) begin
            $display("NETLIST BIST FAIL: %s%0d mismatching TDO bits", failed, mismatches);
        end else begin
            $display("NETLIST BIST FAIL: %s%0d mismatching TDO bits, %0d other errors", failed, mismatches, errors);
        end
        $finish;
    end
endmodule
