// Memory BIST of every macro of the dlc_top netlist, started and read back through the TAP alone
`timescale 1ns/1ps

module netlist_bist_tb;
    localparam int MACROS = 48;
    localparam int RESULT_BITS = 9 * MACROS;
    localparam int TCK_LIMIT = 2500;

    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [3:0] BIST_CTRL = 4'b1000;
    localparam logic [3:0] BIST_STATUS = 4'b1001;
    localparam logic [3:0] BIST_RESULT = 4'b1010;

    logic clk = 1'b0;
    logic csr_clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic csr_rst_n = 1'b0;
    logic trst_n = 1'b0;
    logic tap_tms = 1'b1;
    logic tap_tdi = 1'b0;
    wire tap_tdo;

    always #0.5 clk = ~clk;
    always #5 csr_clk = ~csr_clk;
    always #10 tck = ~tck;

    // Functional mode with every functional input quiet, so the cache accepts the start
    dlc_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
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
        .csr_rst_n  (csr_rst_n),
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

    // Planted fault: +fault=K holds one read data bit of macro K at 0, which March C- must find at
    // address 0, its first read of ones. Macro K is numbered as in the BIST result.
    int fault = -1;

    initial begin
        if ($value$plusargs("fault=%d", fault)) begin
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
                default: begin
                    $display("NETLIST BIST FAIL: there is no macro %0d to plant a fault in", fault);
                    $finish;
                end
            endcase
        end
    end

    // TAP master: TMS and TDI change on the falling edge of tck, TDO is taken on the rising edge.
    bit counting = 1'b0;
    int tck_cycles = 0;
    int errors = 0;

    task automatic step(input logic tms, input logic tdi, output logic tdo);
        @(negedge tck);
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tck);
        tdo = tap_tdo;
        if (counting) begin
            tck_cycles++;
        end
    endtask

    // From Run-Test/Idle through Capture, Shift (bit 0 first) and Update back to Run-Test/Idle
    task automatic scan(input bit instruction, input int length, input logic [RESULT_BITS-1:0] value,
                        output logic [RESULT_BITS-1:0] captured);
        logic tdo;
        captured = '0;
        step(1'b1, 1'b0, tdo);
        if (instruction) begin
            step(1'b1, 1'b0, tdo);
        end
        step(1'b0, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
        for (int position = 0; position < length; position++) begin
            step(position == length - 1, value[position], tdo);
            captured[position] = tdo;
        end
        step(1'b1, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
    endtask

    task automatic load_instruction(input logic [3:0] code);
        logic [RESULT_BITS-1:0] captured;
        scan(1'b1, 4, RESULT_BITS'(code), captured);
        if (captured[3:0] !== IR_CAPTURE) begin
            $display("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE);
            errors++;
        end
    endtask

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

    initial begin
        logic [RESULT_BITS-1:0] captured;
        logic [3:0] status;
        logic tdo;
        bit running_seen;
        int polls;
        int failures;
        string failed;

        // Resets, then Test-Logic-Reset and Run-Test/Idle
        repeat (4) @(posedge tck);
        trst_n = 1'b1;
        csr_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (5) step(1'b1, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);

        // Start
        counting = 1'b1;
        load_instruction(BIST_CTRL);
        scan(1'b0, 1, RESULT_BITS'(1), captured);

        // Status until done: {refused, fail_any, done, running}
        load_instruction(BIST_STATUS);
        running_seen = 1'b0;
        status = '0;
        for (polls = 1; tck_cycles < TCK_LIMIT; polls++) begin
            scan(1'b0, 4, '0, captured);
            status = captured[3:0];
            running_seen |= (status[0] === 1'b1);
            if (status[1] === 1'b1 || status[3] === 1'b1 || $isunknown(status)) begin
                break;
            end
        end
        if (status[1] !== 1'b1) begin
            $display("BIST_STATUS reads %b after %0d polls and %0d TCK cycles", status, polls, tck_cycles);
            errors++;
        end
        if (status[3] !== 1'b0) begin
            $display("the start was refused (BIST_STATUS %b)", status);
            errors++;
        end
        if (!running_seen && polls > 1) begin
            $display("BIST_STATUS never showed BIST running");
            errors++;
        end

        // Results, bit 0 first: macro k in bits 9k+8:9k as {fail, first failing address}
        load_instruction(BIST_RESULT);
        scan(1'b0, RESULT_BITS, '0, captured);
        counting = 1'b0;

        failures = 0;
        failed = "";
        for (int k = 0; k < MACROS; k++) begin
            logic [8:0] result;
            result = captured[9 * k +: 9];
            if (result[8] !== 1'b0) begin
                failures++;
                $display("macro %0d (%s): result %b, first failing address %0d", k, macro_name(k),
                         result[8], result[7:0]);
                failed = {failed, (failures > 1) ? ", " : "", $sformatf("%0d", k)};
            end
        end
        if (status[2] !== (failures > 0)) begin
            $display("BIST_STATUS fail bit %b does not agree with %0d failing results", status[2], failures);
            errors++;
        end
        if (tck_cycles > TCK_LIMIT) begin
            $display("results read back after %0d TCK cycles, over the limit of %0d", tck_cycles, TCK_LIMIT);
            errors++;
        end

        $display("FIGURE bist_tck_cycles %0d", tck_cycles);
        if (failures == 0 && errors == 0) begin
            $display("NETLIST BIST PASS: %0d macros pass, started and read back through the TAP in %0d TCK cycles (limit %0d, %0d status polls)",
                     MACROS, tck_cycles, TCK_LIMIT, polls);
        end else if (failures > 0) begin
            $display("NETLIST BIST FAIL: macro %s failed, %0d other errors, %0d TCK cycles", failed, errors, tck_cycles);
        end else begin
            $display("NETLIST BIST FAIL: %0d errors, %0d TCK cycles", errors, tck_cycles);
        end
        $finish;
    end
endmodule
