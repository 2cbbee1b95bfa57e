`timescale 1ns/1ps
// self-checking testbench of dlc_top

module dlc_tb;
  import dlc_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 0;
  logic csr_clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic csr_rst_n = 0;
  logic trst_n = 0;
  bit core_reset_request = 1;
  bit csr_reset_request = 1;
  bit tap_reset_request = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the slow clocks start off the core edges to keep their sampling apart
  initial begin
    #0.25;
    forever #5.0 csr_clk = ~csr_clk;
  end

  initial begin
    #0.6;
    forever #10.0 tck = ~tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The steps ask for resets here rather than drive them, because a write from a class method
  // does not wake the cache's asynchronous logic in Verilator. Each reset moves 0.3 of a core
  // cycle after the edge, so it stays asynchronous to the register clock and TCK.
  always @(posedge clk) begin
    #(period_ns * 0.3);
    if (rst_n === core_reset_request)
      rst_n = !core_reset_request;
    if (csr_rst_n === csr_reset_request)
      csr_rst_n = !csr_reset_request;
    if (trst_n === tap_reset_request)
      trst_n = !tap_reset_request;
  end

  // ports
  wire req_valid;
  wire req_ready;
  wire req_write;
  wire [39:0] req_addr;
  wire [7:0] req_id;
  wire [255:0] req_data;
  wire [31:0] req_mask;
  wire rsp_valid;
  wire rsp_ready;
  wire [7:0] rsp_id;
  wire rsp_write;
  wire rsp_last;
  wire [255:0] rsp_data;
  wire fill_valid;
  wire fill_ready;
  wire [4:0] fill_id;
  wire [255:0] fill_data;
  wire fill_last;
  wire miss_valid;
  wire miss_ready;
  wire [31:0] miss_addr;
  wire [4:0] miss_id;
  wire wb_valid;
  wire wb_ready;
  wire [31:0] wb_addr;
  wire [255:0] wb_data;
  wire wb_last;
  wire wb_done;
  wire csr_req;
  wire csr_ack;
  wire csr_write;
  wire [7:0] csr_addr;
  wire [31:0] csr_wdata;
  wire [31:0] csr_rdata;
  wire tap_tms;
  wire tap_tdi;
  wire tap_tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  dlc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_data(req_data),
    .req_mask(req_mask),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_done(wb_done),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // neighbours
  bit armed = 0;
  bit bist_window = 0;

  dlc_arbiter_model u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_data(req_data),
    .req_mask(req_mask),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_last(rsp_last)
  );

  dlc_ref_model u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_id(req_id),
    .req_data(req_data),
    .req_mask(req_mask),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data)
  );

  dlc_decomp_model u_decomp (
    .clk(clk),
    .rst_n(rst_n),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_last(fill_last)
  );

  dlc_comp_model u_comp (
    .clk(clk),
    .rst_n(rst_n),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_done(wb_done)
  );

  dlc_csr_driver u_csr (
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .rst_n(rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  dlc_tap_driver u_tap (
    .tck(tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo)
  );

  dlc_port_checker u_ports (
    .clk(clk),
    .csr_clk(csr_clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .armed(armed),
    .bist_window(bist_window),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_id(rsp_id),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data),
    .fill_ready(fill_ready),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_HITS = 8'h10;
  localparam logic [7:0] REG_MISSES = 8'h14;
  localparam logic [7:0] REG_RETRIES = 8'h18;
  localparam logic [7:0] REG_DROPPED = 8'h1C;
  localparam logic [7:0] REG_WRITEBACKS = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h444C4301;
  localparam logic [31:0] CONFIG_RESET = 32'h00000020;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BIST_RESULT = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DC10001;

  // bench state shared by the steps
  int pool_sets[3] = '{0, 5, 31};
  int pool_tags = 6;
  int write_percent = 40;
  int full_percent = 50;
  bit noisy_offsets = 0;
  bit traffic_stop = 0;
  int traffic_pushed = 0;
  bit bist_watch = 0;
  realtime ready_seen[$];

  realtime reset_fall_time = 0;
  always @(negedge rst_n)
    reset_fall_time = $realtime;

  // ready seen during BIST watch
  always @(posedge clk)
    if (bist_watch && (req_ready === 1'b1 || fill_ready === 1'b1))
      ready_seen.push_back($realtime);

  // Stuck cells of the macro models with +macro_fault=1, for data, tag, staging and write-back
  // macros in that order: rows of the macro and the rows of its cells stuck at 1 and at 0
  int macro_fault = 0;
  int fault_rows[4] = '{256, 128, 128, 64};
  int stuck_one_row[4] = '{'h5A, 'h33, 'h21, 'h17};
  int stuck_zero_row[4] = '{'h21, 'h2C, 'h0A, 'h05};

  // replacement state per set
  bit [31:0] way_group[4][32][4];
  bit way_valid[4][32][4];
  bit [2:0] plru[4][32];

  initial
    foreach (way_valid[slice, set, way]) begin
      way_group[slice][set][way] = 0;
      way_valid[slice][set][way] = 0;
      plru[slice][set] = 0;
    end

  // Test steps are static methods of a class, which the compiled bench keeps out of line.
  class bench;

    // register port and TAP

    static task csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit ok);
      u_csr.access(write, addr, wdata, rdata, ok);
    endtask

    static task csr_read(input logic [7:0] addr, output logic [31:0] rdata);
      u_csr.read(addr, rdata);
    endtask

    static task csr_write(input logic [7:0] addr, input logic [31:0] wdata);
      u_csr.write(addr, wdata);
    endtask

    static task csr_expect(input logic [7:0] addr, input logic [31:0] value, input string name);
      u_csr.expect_read(addr, value, name);
    endtask

    static task tap_reset_to_idle();
      u_tap.reset_to_idle();
    endtask

    static task tap_clock(input bit tms);
      u_tap.clock(tms);
    endtask

    static task tap_load_ir(input logic [3:0] value);
      u_tap.load_ir(value);
    endtask

    static task tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
      u_tap.shift_ir(value, captured);
    endtask

    static task tap_shift_dr(input int length, input logic [511:0] value, output logic [511:0] captured);
      u_tap.shift_dr(length, value, captured);
    endtask

    static task tap_shift_paused(input bit instruction, input int length, input int pause_at,
                                 input logic [511:0] value, output logic [511:0] captured);
      u_tap.shift_paused(instruction, length, pause_at, value, captured);
    endtask

    static task tap_capture_update(input bit instruction);
      u_tap.capture_update(instruction);
    endtask

    // helpers

    static task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static function request_t read_request(logic [39:0] addr);
      request_t request;
      request.write = 0;
      request.addr = addr;
      request.data[0] = 0;
      request.data[1] = 0;
      request.mask[0] = 0;
      request.mask[1] = 0;
      return request;
    endfunction

    static function logic [31:0] random_mask();
      logic [31:0] mask;
      case ($urandom_range(3))
        0: mask = 32'h0000FFFF;
        1: mask = 32'hFFFF0000;
        default: mask = $urandom;
      endcase
      if (mask == 0)
        mask = 32'h1;
      return mask;
    endfunction

    static function request_t write_request(logic [39:0] addr, bit full);
      request_t request;
      request.write = 1;
      request.addr = addr;
      request.data[0] = random_beat();
      request.data[1] = random_beat();
      request.mask[0] = full ? 32'hFFFFFFFF : random_mask();
      request.mask[1] = full ? 32'hFFFFFFFF : random_mask();
      return request;
    endfunction

    static function int read(logic [39:0] addr);
      return u_arbiter.push(read_request(addr));
    endfunction

    static function int write(logic [39:0] addr, bit full = 1);
      return u_arbiter.push(write_request(addr, full));
    endfunction

    static function bit [31:0] group_of(int slice, int set, int tag);
      logic [39:0] address = line_address(slice, set, tag, 0);
      return address[39:8];
    endfunction

    static task wait_ticket(int ticket, int limit = 5000);
      int waited = 0;
      while (!u_arbiter.done(ticket) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!u_arbiter.done(ticket))
        fail($sformatf("request %0d not answered within %0d cycles", ticket, limit));
    endtask

    static task drain(int limit = 20000);
      int waited = 0;
      while (!u_arbiter.idle() && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!u_arbiter.idle()) begin
        fail($sformatf("%0d requests still open after %0d cycles (%0d queued)",
                       u_arbiter.busy_count, limit, u_arbiter.queue.size()));
        foreach (u_reference.open[order])
          note($sformatf("open: %s", u_reference.describe(order)));
      end
    endtask

    // Drains the requests and then waits for every decompression to be filled, because a
    // write that allocates an entry is answered before its fill and keeps the entry until its
    // install has committed.
    static task settle(int limit = 5000);
      int waited = 0;
      drain();
      while ((u_decomp.outstanding() > 0 || u_decomp.sending) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (u_decomp.outstanding() > 0 || u_decomp.sending)
        fail($sformatf("%0d decompressions still unfilled after %0d cycles", u_decomp.outstanding(), limit));
      cycles(100);
    endtask

    static task wait_requests(int count, int limit = 2000);
      int waited = 0;
      while (u_decomp.requests_seen < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (u_decomp.requests_seen < count)
        fail($sformatf("expected %0d decompression requests, saw %0d", count, u_decomp.requests_seen));
    endtask

    static task wait_ready(int limit = 4000);
      int waited = 0;
      while (req_ready !== 1'b1 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (req_ready !== 1'b1)
        fail($sformatf("req_ready did not rise within %0d cycles", limit));
    endtask

    // neighbours back to full rate
    static task quiet_neighbours();
      u_arbiter.gap_percent = 0;
      u_arbiter.beat_gap_percent = 0;
      u_arbiter.reuse_percent = 0;
      u_decomp.beat_gap_percent = 0;
      u_arbiter.ready_percent = 100;
      u_arbiter.hold_response = 0;
      u_decomp.ready_percent = 100;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 40;
      u_decomp.in_order = 0;
      u_decomp.hold = 0;
      u_decomp.gap_percent = 0;
      u_decomp.beat_limit = 8;
      u_comp.ready_percent = 100;
      u_comp.delay_min = 2;
      u_comp.delay_max = 20;
    endtask

    // all three resets, staggered release
    static task start_up();
      #100;
      tap_reset_request = 0;
      cycles(3);
      csr_reset_request = 0;
      cycles(7);
      core_reset_request = 0;
      while (rst_n !== 1'b1)
        @(posedge clk);
      armed = 1;
      wait_ready();
    endtask

    // core reset alone
    static task core_reset(int low_cycles = 100);
      core_reset_request = 1;
      while (rst_n !== 1'b0)
        @(posedge clk);
      cycles(4);
      expected_from_backing();
      cycles(low_cycles - 4);
      core_reset_request = 0;
      while (rst_n !== 1'b1)
        @(posedge clk);
    endtask

    // random traffic over a small pool

    // addr[5:0] is ignored by the cache, so the random runs fill it with noise
    static function logic [39:0] random_address();
      logic [39:0] addr = line_address($urandom_range(3), pool_sets[$urandom_range(2)],
                                       $urandom_range(pool_tags - 1) + 100, $urandom_range(3));
      if (noisy_offsets)
        addr[5:0] = $urandom;
      return addr;
    endfunction

    static function int random_request();
      logic [39:0] addr = random_address();
      if ($urandom_range(99) < write_percent) begin
        request_t request = write_request(addr, $urandom_range(99) < full_percent);
        if ($urandom_range(99) < 3) begin
          request.mask[0] = 0;
          request.mask[1] = 0;
        end
        return u_arbiter.push(request);
      end
      return read(addr);
    endfunction

    static task traffic(int count, int queue_depth = 8);
      traffic_stop = 0;
      for (int i = 0; i < count && !traffic_stop; i++) begin
        while (u_arbiter.queue.size() >= queue_depth && !traffic_stop)
          @(posedge clk);
        if (!traffic_stop) begin
          void'(random_request());
          traffic_pushed++;
        end
      end
    endtask

    static task csr_snapshot(output logic [31:0] hits, output logic [31:0] misses, output logic [31:0] retries,
                                output logic [31:0] dropped, output logic [31:0] writebacks);
      csr_read(REG_HITS, hits);
      csr_read(REG_MISSES, misses);
      csr_read(REG_RETRIES, retries);
      csr_read(REG_DROPPED, dropped);
      csr_read(REG_WRITEBACKS, writebacks);
    endtask

    // BIST watch



    static function void check_quiet_between(realtime from, realtime to);
      foreach (ready_seen[i])
        if (ready_seen[i] > from && ready_seen[i] < to) begin
          fail($sformatf("req_ready or fill_ready high at %0t ns while BIST was running", ready_seen[i]));
          return;
        end
    endfunction

    // workload rates and hit latency


    static function void plru_touch(int slice, int set, int way);
      if (way < 2) begin
        plru[slice][set][0] = 1;
        plru[slice][set][1] = way == 0;
      end
      else begin
        plru[slice][set][0] = 0;
        plru[slice][set][2] = way == 2;
      end
    endfunction

    // expected victim way
    static function int victim_way(int slice, int set);
      for (int way = 0; way < 4; way++)
        if (!way_valid[slice][set][way])
          return way;
      return plru[slice][set][0] ? 2 + plru[slice][set][2] : plru[slice][set][1];
    endfunction

    static function void note_install(int slice, int set, int tag);
      int victim = victim_way(slice, set);
      way_group[slice][set][victim] = group_of(slice, set, tag);
      way_valid[slice][set][victim] = 1;
      plru_touch(slice, set, victim);
    endfunction

    static function real response_span(int first_ticket, int count);
      longint earliest = 0;
      longint latest = 0;
      for (int t = first_ticket; t < first_ticket + count; t++) begin
        if (!u_arbiter.first_cycle.exists(t))
          return -1;
        if (t == first_ticket || u_arbiter.first_cycle[t] < earliest)
          earliest = u_arbiter.first_cycle[t];
        if (t == first_ticket || u_arbiter.first_cycle[t] > latest)
          latest = u_arbiter.first_cycle[t];
      end
      return real'(latest - earliest) / real'(count - 1);
    endfunction

    // Back-to-back read misses, each to its own set so that no lookup waits for an install of
    // its set. Every victim is a valid clean group, because nothing has been written. Each read
    // is for line 0 of its group, so every answer leaves at the same point of its install.
    static task fill_phase(string name, bit one_slice, int tag, output real rate);
      int first;
      int earlier = u_decomp.requests_seen;
      for (int i = 0; i < 16; i++) begin
        int slice = one_slice ? 0 : i % 4;
        int set = one_slice ? i : i / 4;
        int ticket = read(line_address(slice, set, tag, 0));
        if (i == 0)
          first = ticket;
        note_install(slice, set, tag);
      end
      drain();
      if (u_decomp.requests_seen - earlier != 16)
        fail($sformatf("fill phase %s: %0d decompression requests for 16 misses", name, u_decomp.requests_seen - earlier));
      rate = response_span(first, 16);
      note($sformatf("fill phase %s: %.2f cycles per group", name, rate));
    endtask

    static function logic [39:0] resident_line(int slice, int set);
      int way;
      logic [1:0] line = $urandom_range(3);
      do
        way = $urandom_range(3);
      while (!way_valid[slice][set][way]);
      plru_touch(slice, set, way);
      return {way_group[slice][set][way], line, 6'd0};
    endfunction

    static task hit_phase(string name, bit one_slice, output real rate);
      int first;
      int earlier = u_decomp.requests_seen;
      for (int i = 0; i < 256; i++) begin
        int slice = one_slice ? 0 : i % 4;
        int set = (i / 4) % 4;
        logic [39:0] addr = resident_line(slice, set);
        int ticket = ($urandom_range(1) == 1 && i > 0 && i < 255) ? write(addr, 1) : read(addr);
        if (i == 0)
          first = ticket;
      end
      drain();
      if (u_decomp.requests_seen != earlier)
        fail($sformatf("hit phase %s: %0d decompression requests where every request should hit", name,
                       u_decomp.requests_seen - earlier));
      rate = response_span(first, 256);
      note($sformatf("hit phase %s: %.3f cycles per line", name, rate));
    endtask

    // Unloaded hits, one at a time, each judged on its own. The idle time between them runs from
    // four to seven cycles, so that requests enter the slices on both lookup and maintenance
    // cycles of the tag macros. A write counts from its last beat, when the request is complete,
    // and its one-beat acknowledge is its first response beat.
    static task unloaded_hits(output longint read_worst, output longint write_worst);
      string kind_names[2] = '{"read", "write"};
      int counts[2][16];
      int outside[2] = '{0, 0};
      read_worst = 0;
      write_worst = 0;
      foreach (counts[kind, latency])
        counts[kind][latency] = 0;
      for (int i = 0; i < 64; i++)
        for (int kind = 0; kind < 2; kind++) begin
          logic [39:0] addr = resident_line(i % 4, (i / 4) % 4);
          int ticket = kind == 0 ? read(addr) : write(addr, 1);
          longint latency;
          wait_ticket(ticket);
          cycles(4 + (i + kind) % 4);
          latency = u_arbiter.first_cycle[ticket] - u_arbiter.accept_cycle[ticket];
          counts[kind][latency < 0 ? 0 : latency > 15 ? 15 : latency]++;
          if (latency < 7 || latency > 8)
            outside[kind]++;
          if (kind == 0 && latency > read_worst)
            read_worst = latency;
          if (kind == 1 && latency > write_worst)
            write_worst = latency;
        end
      for (int kind = 0; kind < 2; kind++) begin
        string spread = "";
        foreach (counts[kind][latency])
          if (counts[kind][latency] > 0)
            spread = {spread, $sformatf(", %0d x %0d", counts[kind][latency], latency)};
        spread = spread.substr(2, spread.len() - 1);
        note($sformatf("unloaded %s hits, cycles: %s", kind_names[kind], spread));
        if (outside[kind] > 0)
          fail($sformatf("%0d of 64 unloaded %s hits took other than 7 or 8 cycles (%s)", outside[kind],
                         kind_names[kind], spread));
      end
    endtask

    static task test_workload();
      real fill_one;
      real fill_spread;
      real hit_spread;
      real hit_one;
      longint latency = 0;
      longint write_latency = 0;
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;

      // four clean groups per set
      for (int tag = 0; tag < 4; tag++) begin
        for (int set = 0; set < 16; set++) begin
          void'(read(line_address(0, set, tag, 0)));
          note_install(0, set, tag);
        end
        for (int set = 0; set < 4; set++)
          for (int slice = 1; slice < 4; slice++) begin
            void'(read(line_address(slice, set, tag, 0)));
            note_install(slice, set, tag);
          end
      end
      drain();

      fill_phase("one slice", 1, 4, fill_one);
      fill_phase("all slices", 0, 5, fill_spread);

      hit_phase("all slices", 0, hit_spread);
      hit_phase("one slice", 1, hit_one);

      unloaded_hits(latency, write_latency);

      $display("FIGURE hit_cycles_per_line %.3f", hit_spread > hit_one ? hit_spread : hit_one);
      $display("FIGURE hit_latency_cycles %0d", latency > write_latency ? latency : write_latency);
      $display("FIGURE fill_cycles_per_group %.3f", fill_spread > fill_one ? fill_spread : fill_one);

      // the specification's limits
      if (hit_spread > 2.0 || hit_one > 2.0)
        fail($sformatf("hit rate %.3f cycles per line over all slices, %.3f to one slice, limit 2.0", hit_spread, hit_one));
      if (latency > 9 || write_latency > 9)
        fail($sformatf("unloaded hit latency %0d cycles for a read, %0d for a write, limit 9", latency, write_latency));
      if (fill_spread > 8.0 || fill_one > 8.0)
        fail($sformatf("fill rate %.3f cycles per group over all slices, %.3f to one slice, limit 8.0", fill_spread, fill_one));

      mixed_phase();
    endtask

    // Hits, fills and dirty write-backs together, first spread over all slices and then in slice 0
    // alone. Every miss is a read of a new group in one of the slice's miss sets (from set 4 on),
    // taken in turn. With no other access to a miss set, the pseudo-LRU bits then evict its four
    // ways in turn, and each group that a miss installs clean gets an unmasked write before its
    // set's next miss, so once every way has been installed or written here each victim is dirty.
    // Hits go to sets 0 to 3, three reads to five writes, which keeps the request and response
    // channels equally loaded.
    //
    // Over all slices the misses come every 8 cycles, which fills the fill and write-back channels,
    // and the hits every 4 cycles. That is the most that the cache holds beside full-rate fills:
    // a miss holds its slice's lookup stage for about 12 cycles until the top answers, and a request
    // for that slice then stalls the router's input register for every slice, so hits keep away
    // from a slice for 16 cycles after its miss and for 6 before it. With hits every 3 cycles the
    // install streams wait for room in the response merge, the merge table runs out of entries
    // and misses are retried.
    //
    // In slice 0 alone a dirty fill takes about 25 cycles (read-out, GRANT and EVICT, then the
    // stream), and misses every 28 cycles already run the merge table full, so the slice gets a
    // miss every 32 cycles and hits as fast as it takes them, at least one line every 3.5 cycles.
    static task mixed_phase();
      bit [31:0] last_group[4][32];
      int last_way[4][32];
      bit clean[4][32];
      bit [31:0] recent_group[4][3];
      int recent_way[4][3];
      int visits[4];
      int tag = 64;

      foreach (clean[slice, set]) begin
        last_group[slice][set] = 0;
        last_way[slice][set] = 0;
        clean[slice][set] = 0;
      end
      foreach (recent_group[slice, i]) begin
        recent_group[slice][i] = 0;
        recent_way[slice][i] = 0;
      end
      foreach (visits[slice])
        visits[slice] = 0;

      for (int part = 0; part < 2; part++) begin
        bit one_slice = part == 1;
        string name = one_slice ? "one" : "all";
        int miss_period = one_slice ? 32 : 8;
        int hit_period = one_slice ? 2 : 4;
        real hit_limit = one_slice ? 3.5 : 4.0;
        int after_miss = one_slice ? 0 : 16;
        int before_miss = one_slice ? 0 : 6;
        int set_count = one_slice ? 12 : 4;
        int ramp_cycles = one_slice ? 200 : 640;
        int window_cycles = 1200;
        int tail_cycles = 100;
        int hit_tickets[$];
        longint fill_ends[$];
        longint wb_ends[$];
        bit watching = 1;
        bit counting = 0;
        longint start_cycle;
        longint now;
        longint window_start;
        longint window_end;
        realtime window_start_ns;
        realtime window_end_ns;
        int decompressions = u_decomp.requests_seen;
        int misses = 0;
        int hits = 0;
        int reads = 0;
        int writes = 0;
        int previous_slice = -1;
        longint last_hit[4] = '{0, 0, 0, 0};
        longint miss_cycle[4] = '{-1000, -1000, -1000, -1000};
        int hits_in_window = 0;
        real hit_rate;
        real fill_rate;
        real wb_rate;

        // slice 0's further miss sets written once, so that their first victims are dirty too
        if (one_slice)
          for (int set = 8; set < 16; set++)
            for (int way = 0; way < 4; way++) begin
              void'(write({way_group[0][set][way], 2'($urandom_range(3)), 6'd0}, 1));
              plru_touch(0, set, way);
            end

        // group ends on the fill and write-back channels
        fork
          while (watching) begin
            @(posedge clk);
            if (counting && fill_valid && fill_ready && fill_last)
              fill_ends.push_back(cycle);
            if (counting && wb_valid && wb_ready && wb_last)
              wb_ends.push_back(cycle);
          end
        join_none

        start_cycle = cycle;
        while (cycle < start_cycle + ramp_cycles + window_cycles + tail_cycles) begin
          @(posedge clk);
          now = cycle - start_cycle;
          if (now == ramp_cycles) begin
            window_start = cycle;
            window_start_ns = $realtime;
            counting = 1;
          end
          if (now == ramp_cycles + window_cycles) begin
            window_end = cycle;
            window_end_ns = $realtime;
            counting = 0;
          end

          // Requests are chosen one at a time as the arbiter takes them, so that each choice
          // sees when the last miss of every slice went out.
          if (u_arbiter.queue.size() > 0)
            continue;

          if (now >= misses * miss_period) begin
            int slice = one_slice ? 0 : misses % 4;
            int set = 4 + visits[slice] % set_count;
            if (clean[slice][set]) begin
              plru_touch(slice, set, last_way[slice][set]);
              hit_tickets.push_back(write({last_group[slice][set], 2'($urandom_range(3)), 6'd0}, 1));
              clean[slice][set] = 0;
              writes++;
              hits++;
            end
            last_way[slice][set] = victim_way(slice, set);
            last_group[slice][set] = group_of(slice, set, tag);
            clean[slice][set] = 1;
            recent_group[slice][visits[slice] % 3] = last_group[slice][set];
            recent_way[slice][visits[slice] % 3] = last_way[slice][set];
            note_install(slice, set, tag);
            void'(read(line_address(slice, set, tag, $urandom_range(3))));
            miss_cycle[slice] = cycle;
            previous_slice = slice;
            tag++;
            visits[slice]++;
            misses++;
          end
          else if (hits * hit_period <= now) begin
            int best = -1;
            int next_slice = one_slice ? 0 : misses % 4;
            bit is_write = writes * 3 <= reads * 5;

            // the slice hit longest ago, away from misses, and not the last one if another will do
            for (int pass = 0; pass < 2 && best < 0; pass++)
              for (int slice = 0; slice < (one_slice ? 1 : 4); slice++) begin
                if (cycle - miss_cycle[slice] < after_miss)
                  continue;
                if (slice == next_slice && misses * miss_period - now < before_miss)
                  continue;
                if (!one_slice && pass == 0 && slice == previous_slice)
                  continue;
                if (best < 0 || last_hit[slice] < last_hit[best])
                  best = slice;
              end

            if (best >= 0) begin
              int set = 4 + visits[best] % set_count;
              int hit_set = $urandom_range(3);
              int way;
              bit reserved[4] = '{0, 0, 0, 0};
              int ticket;

              // An install holds its victim way's data macros in every set, and a hit that
              // needs them stalls the slice, so the ways of the last three installs are avoided
              // until their fill is well in.
              for (int i = 0; i < 3 && i < visits[best]; i++)
                if (!u_decomp.fill_done_cycle.exists(recent_group[best][i]) ||
                    cycle < u_decomp.fill_done_cycle[recent_group[best][i]] + 24)
                  reserved[recent_way[best][i]] = 1;

              if (is_write && clean[best][set] && !reserved[last_way[best][set]]) begin
                plru_touch(best, set, last_way[best][set]);
                ticket = write({last_group[best][set], 2'($urandom_range(3)), 6'd0}, 1);
                clean[best][set] = 0;
              end
              else begin
                do
                  way = $urandom_range(3);
                while (reserved[way] && !(reserved[0] && reserved[1] && reserved[2] && reserved[3]));
                plru_touch(best, hit_set, way);
                if (is_write)
                  ticket = write({way_group[best][hit_set][way], 2'($urandom_range(3)), 6'd0}, 1);
                else
                  ticket = read({way_group[best][hit_set][way], 2'($urandom_range(3)), 6'd0});
              end
              hit_tickets.push_back(ticket);
              if (is_write)
                writes++;
              else
                reads++;
              hits++;
              last_hit[best] = cycle;
              previous_slice = best;
            end
          end
        end
        settle();
        watching = 0;

        // rates in the window
        if (u_decomp.requests_seen - decompressions != misses)
          fail($sformatf("mixed phase %s: %0d decompression requests for %0d misses", name,
                         u_decomp.requests_seen - decompressions, misses));
        foreach (hit_tickets[i])
          if (u_arbiter.first_cycle[hit_tickets[i]] >= window_start && u_arbiter.first_cycle[hit_tickets[i]] < window_end)
            hits_in_window++;
        hit_rate = real'(window_cycles) / real'(hits_in_window);
        fill_rate = real'(window_cycles) / real'(fill_ends.size());
        wb_rate = real'(window_cycles) / real'(wb_ends.size());
        note($sformatf("mixed phase %s: %0d hits, %0d fills and %0d write-backs in %0d cycles", name, hits_in_window,
                       fill_ends.size(), wb_ends.size(), window_cycles));
        $display("FIGURE mixed_%s_start_ns %.1f", name, window_start_ns);
        $display("FIGURE mixed_%s_end_ns %.1f", name, window_end_ns);
        $display("FIGURE mixed_%s_hit_cycles_per_line %.3f", name, hit_rate);
        $display("FIGURE mixed_%s_fill_cycles_per_group %.3f", name, fill_rate);
        $display("FIGURE mixed_%s_writeback_cycles_per_group %.3f", name, wb_rate);

        // Counts may miss the pace by an event at each end of the window.
        if (hits_in_window < window_cycles / hit_limit - 2)
          fail($sformatf("mixed phase %s: hits at %.3f cycles a line, held to %.1f", name, hit_rate, hit_limit));
        if (fill_ends.size() < window_cycles / miss_period - 2)
          fail($sformatf("mixed phase %s: fills at %.3f cycles a group, held to %0d", name, fill_rate, miss_period));
        if (wb_ends.size() < window_cycles / miss_period - 2)
          fail($sformatf("mixed phase %s: write-backs at %.3f cycles a group, held to %0d", name, wb_rate, miss_period));
      end
    endtask

    // BIST through the TAP

    static task read_bist_status(output logic [3:0] status, output realtime captured_at);
      logic [511:0] out;
      tap_shift_dr(4, 0, out);
      captured_at = u_tap.capture_time;
      status = out[3:0];
    endtask

    static task check_idcode();
      logic [511:0] out;
      tap_shift_dr(32, 0, out);
      if (out[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE read %h, expected %h", out[31:0], IDCODE_VALUE));
    endtask

    // raises the BIST start request; start_time is the first TCK of the instruction
    static task bist_start(output realtime start_time);
      logic [511:0] out;
      tap_load_ir(IR_BIST_CTRL);
      start_time = u_tap.first_edge_time;
      tap_shift_dr(1, 1, out);
    endtask

    // Polls BIST_STATUS until done, or until running when asked. running_at is the capture time
    // of the first poll that showed running, busy_until that of the last one not yet done.
    static task bist_poll(bit until_running, int limit, output logic [3:0] status, inout realtime running_at,
                          output realtime busy_until, inout int polls);
      realtime captured_at;
      tap_load_ir(IR_BIST_STATUS);
      do begin
        read_bist_status(status, captured_at);
        polls++;
        if (status[3])
          fail($sformatf("BIST start refused (BIST_STATUS %b)", status));
        if (status[0] && running_at == 0)
          running_at = captured_at;
        if (!status[1])
          busy_until = captured_at;
      end while (!(until_running ? status[0] || status[1] : status[1]) && !status[3] && polls < limit);
    endtask

    // March C- first failing row
    static function int march_first_fail(int rows, int one_row, int zero_row);
      for (int element = 1; element < 6; element++)
        for (int i = 0; i < rows; i++) begin
          int row = (element == 3 || element == 4) ? rows - 1 - i : i;
          bit read_expected = element == 2 || element == 4;
          bit read_value = row == one_row ? 1'b1 : row == zero_row ? 1'b0 : read_expected;
          if (read_value != read_expected)
            return row;
        end
      return -1;
    endfunction

    // expected result of macro k
    static function logic [8:0] expected_result(int k);
      int kind;
      int first;
      if (!macro_fault)
        return 9'd0;
      if (k >= 44)
        kind = 3;
      else if (k >= 40)
        kind = 2;
      else if (k % 10 >= 8)
        kind = 1;
      else
        kind = 0;
      first = march_first_fail(fault_rows[kind], stuck_one_row[kind], stuck_zero_row[kind]);
      if (first < 0)
        return 9'd0;
      return {1'b1, first[7:0]};
    endfunction

    static task bist_results(output logic [431:0] results);
      logic [511:0] out;
      tap_load_ir(IR_BIST_RESULT);
      tap_shift_dr(432, 0, out);
      results = out[431:0];
      for (int k = 0; k < 48; k++) begin
        logic [8:0] expected = expected_result(k);
        if (results[9 * k +: 9] !== expected)
          fail($sformatf("BIST result of macro %0d: fail %b, first failing address %h, expected fail %b at %h", k,
                         results[9 * k + 8], results[9 * k +: 8], expected[8], expected[7:0]));
      end
    endtask

    static task test_bist();
      logic [511:0] out;
      logic [431:0] results;
      logic [431:0] again;
      logic [3:0] status;
      realtime captured_at;
      realtime running_at = 0;
      realtime busy_until = 0;
      realtime start_time;
      int polls = 0;
      logic [31:0] value;

      tap_reset_to_idle();
      check_idcode();
      tap_load_ir(IR_IDCODE);
      check_idcode();
      tap_load_ir(IR_BYPASS);
      tap_shift_dr(9, 9'b1_1011_0001, out);
      if (out[8:0] !== 9'b1_0110_0010)
        fail($sformatf("BYPASS returned %b", out[8:0]));
      tap_load_ir(4'b0110);
      tap_shift_dr(9, 9'b0_1100_1101, out);
      if (out[8:0] !== 9'b1_1001_1010)
        fail($sformatf("an unused instruction did not act as BYPASS (%b)", out[8:0]));

      // paused shifts keep their bits
      tap_shift_paused(1, 4, 2, IR_IDCODE, out);
      if (out[3:0] !== 4'b0101)
        fail($sformatf("IR capture value %b across Pause-IR, expected 0101", out[3:0]));
      tap_shift_paused(0, 32, 13, 0, out);
      if (out[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE read %h across Pause-DR, expected %h", out[31:0], IDCODE_VALUE));
      tap_load_ir(IR_BYPASS);
      tap_shift_paused(0, 9, 4, 9'b0_1110_0101, out);
      if (out[8:0] !== 9'b1_1100_1010)
        fail($sformatf("BYPASS returned %b across Pause-DR", out[8:0]));

      // Capture-IR straight to Update-IR loads the capture value 0101, which is no instruction
      tap_capture_update(1);
      tap_shift_dr(9, 9'b0_0011_0111, out);
      if (out[8:0] !== 9'b0_0110_1110)
        fail($sformatf("instruction 0101 did not act as BYPASS (%b)", out[8:0]));

      // BIST_CTRL updated with its own captured value leaves the start request low
      tap_load_ir(IR_BIST_CTRL);
      tap_capture_update(0);
      tap_load_ir(IR_BIST_STATUS);
      read_bist_status(status, captured_at);
      if (status !== 4'b0000)
        fail($sformatf("BIST_STATUS %b after BIST_CTRL was updated without a shift, expected 0000", status));

      // start, then drop the request once running, which must not stop the run
      bist_window = 1;
      bist_watch = 1;
      bist_start(start_time);
      bist_poll(1, 50, status, running_at, busy_until, polls);
      if (!status[0] && !status[1])
        fail("BIST_STATUS never showed running");
      tap_load_ir(IR_BIST_CTRL);
      tap_shift_dr(1, 0, out);
      if (out[0] !== 1'b1)
        fail("BIST_CTRL did not capture the raised start request");
      bist_poll(0, 400, status, running_at, busy_until, polls);
      if (!status[1])
        fail($sformatf("BIST not done after %0d polls", polls));
      if (status[2])
        fail("BIST_STATUS reports a failing macro");

      // results, held once done
      bist_results(results);
      $display("FIGURE bist_tck_cycles %0d", $rtoi((u_tap.last_bit_time - start_time) / 20.0 + 1.5));
      $display("FIGURE bist_running_start_ns %.1f", running_at);
      $display("FIGURE bist_running_end_ns %.1f", busy_until);
      note($sformatf("BIST: %0d polls", polls));
      bist_watch = 0;
      check_quiet_between(running_at, busy_until);
      bist_results(again);
      if (again !== results)
        fail("BIST_RESULT changed after done");

      // cache works after the walk
      wait_ready();
      cycles(2);
      bist_window = 0;
      csr_read(REG_STATUS, value);
      if (value[4:0] !== 5'b00101)
        fail($sformatf("STATUS after BIST %h, expected ready and bist_done", value));
      for (int i = 0; i < 40; i++)
        void'(random_request());
      drain();
    endtask

    // BIST with stuck cells in every macro. Every result must report its failing row, STATUS and
    // BIST_STATUS the failure, and a core reset must clear them.
    static task test_bist_fault();
      logic [431:0] results;
      logic [431:0] again;
      logic [511:0] out;
      logic [3:0] status;
      realtime running_at = 0;
      realtime busy_until = 0;
      realtime start_time;
      realtime captured_at;
      realtime reset_end;
      int polls = 0;
      logic [31:0] value;

      if (!macro_fault)
        fail("the fault run needs +macro_fault=1 for the macro models");
      tap_reset_to_idle();
      bist_window = 1;
      bist_watch = 1;
      bist_start(start_time);
      bist_poll(0, 400, status, running_at, busy_until, polls);
      if (status !== 4'b0110)
        fail($sformatf("BIST_STATUS after a run with failing macros %b, expected fail_any and done", status));
      bist_results(results);
      bist_watch = 0;
      check_quiet_between(running_at, busy_until);
      bist_results(again);
      if (again !== results)
        fail("BIST_RESULT changed after done");

      wait_ready();
      cycles(2);
      bist_window = 0;
      csr_read(REG_STATUS, value);
      if (value !== 32'h0000000D)
        fail($sformatf("STATUS after a run with failing macros %h, expected ready, bist_done and bist_fail", value));

      // the start request is dropped first, so that the reset meets no request to refuse
      tap_load_ir(IR_BIST_CTRL);
      tap_shift_dr(1, 0, out);

      // The results must be clear from the end of a core reset. The reset is held for four
      // cycles and starts just after a TCK edge, so that the first capture after it comes within
      // the two TCK edges that a synchronized done would still take to fall.
      tap_load_ir(IR_BIST_RESULT);
      @(posedge tck);
      fork
        tap_shift_dr(432, 0, out);
        begin
          #20.0;
          core_reset(4);
          reset_end = $realtime;
        end
      join
      if (u_tap.capture_time <= reset_end)
        fail($sformatf("BIST_RESULT was captured at %0t ns, before the core reset ended at %0t ns",
                       u_tap.capture_time, reset_end));
      for (int k = 0; k < 48; k++)
        if (out[9 * k +: 9] !== 9'd0)
          fail($sformatf("BIST result of macro %0d after a core reset: fail %b, first failing address %h, expected zero",
                         k, out[9 * k + 8], out[9 * k +: 8]));

      wait_ready();
      csr_read(REG_STATUS, value);
      if (value !== 32'h00000001)
        fail($sformatf("STATUS after a core reset %h, expected ready only", value));
      tap_load_ir(IR_BIST_STATUS);
      read_bist_status(status, captured_at);
      if (status !== 4'b0000)
        fail($sformatf("BIST_STATUS after a core reset %b, expected 0000", status));

      // core reset just ahead of a capture
      reset_before_capture(IR_BIST_STATUS, 4, 4.0);
      reset_before_capture(IR_BIST_RESULT, 90, 8.0);
    endtask

    // After a run with failing macros, rst_n falls from 46 ns before to 2 ns after the Capture-DR
    // edge of BIST_STATUS or BIST_RESULT, in steps of step_ns, so that the synchronized reset acts
    // in each of the two TCK periods ahead of the capture. The capture must show either the
    // finished run or the state after the reset, never a mixture. BIST_RESULT is read over its
    // first length bits only, which keeps the sweep short.
    static task reset_before_capture(logic [3:0] instruction, int length, real step_ns);
      logic [511:0] out;
      logic [511:0] finished;
      logic [3:0] status;
      realtime running_at = 0;
      realtime busy_until;
      realtime start_time;
      realtime offset;
      int polls;
      int seen_before = 0;
      int seen_after = 0;
      string name;

      finished = 0;
      if (instruction == IR_BIST_STATUS) begin
        name = "BIST_STATUS";
        finished[3:0] = 4'b0110;
      end
      else begin
        name = "BIST_RESULT";
        for (int k = 0; 9 * k < length; k++)
          finished[9 * k +: 9] = expected_result(k);
      end

      for (real target = -46.0; target <= 2.0; target += step_ns) begin
        bist_window = 1;
        polls = 0;
        bist_start(start_time);
        bist_poll(0, 400, status, running_at, busy_until, polls);
        if (status !== 4'b0110) begin
          fail($sformatf("BIST_STATUS after a run with failing macros %b, expected fail_any and done", status));
          return;
        end
        tap_load_ir(IR_BIST_CTRL);
        tap_shift_dr(1, 0, out);
        wait_ready();

        // The scan's first TCK edge comes 20 ns after the one waited for here, and Capture-DR
        // is its third.
        tap_load_ir(instruction);
        @(posedge tck);
        fork
          tap_shift_dr(length, 0, out);
          begin
            #(60.0 + target - 0.5);
            core_reset(4);
          end
        join
        offset = reset_fall_time - u_tap.capture_time;
        wait_ready();
        cycles(2);
        bist_window = 0;

        if (out === finished)
          seen_before++;
        else if (out === 0)
          seen_after++;
        else if (instruction == IR_BIST_STATUS)
          fail($sformatf("BIST_STATUS captured %b with rst_n falling %.1f ns from Capture-DR, expected 0110 from the run or 0000 after the reset",
                         out[3:0], offset));
        else
          for (int k = 0; 9 * k < length; k++)
            if (out[9 * k +: 9] !== finished[9 * k +: 9] && out[9 * k +: 9] !== 9'd0)
              fail($sformatf("BIST_RESULT captured with rst_n falling %.1f ns from Capture-DR: macro %0d reads fail %b, first failing address %h, expected fail %b at %h or zero",
                             offset, k, out[9 * k + 8], out[9 * k +: 8], finished[9 * k + 8], finished[9 * k +: 8]));
      end
      note($sformatf("%s with a core reset near Capture-DR: %0d captures of the run, %0d after the reset", name,
                     seen_before, seen_after));
    endtask

    // core reset with the start request held

    static task reset_with_start_held();
      logic [31:0] value;
      logic [3:0] status;
      realtime captured_at;
      core_reset();
      wait_ready();
      cycles(200);
      csr_read(REG_STATUS, value);
      if (value[3:0] !== 4'b0001)
        fail($sformatf("STATUS after a core reset with the start request high %h, expected ready and no BIST", value));
      tap_load_ir(IR_BIST_STATUS);
      read_bist_status(status, captured_at);
      if (status[1:0] !== 2'b00)
        fail($sformatf("BIST_STATUS after a core reset %b, BIST started by a request left high", status));
    endtask

    // BIST start under traffic

    static task test_bist_refused();
      logic [511:0] out;
      logic [431:0] results;
      logic [3:0] status;
      realtime captured_at;
      realtime start_time;
      realtime running_at = 0;
      realtime busy_until;
      logic [31:0] value;
      int polls = 0;
      int answered;

      u_arbiter.ready_percent = 80;
      fork
        traffic(600);
      join_none
      wait (u_reference.answered_count > 20);

      // refused start under traffic
      tap_reset_to_idle();
      bist_start(start_time);
      tap_load_ir(IR_BIST_STATUS);
      do begin
        read_bist_status(status, captured_at);
        polls++;
        if (status[0] || status[1])
          fail($sformatf("BIST ran under traffic (BIST_STATUS %b)", status));
      end while (!status[3] && polls < 20);
      if (!status[3])
        fail("BIST start under traffic was not reported as refused");
      csr_read(REG_STATUS, value);
      if (value[4] !== 1'b1 || value[1] !== 1'b0 || value[0] !== 1'b1)
        fail($sformatf("STATUS after a refused start %h, expected ready and bist_refused", value));
      answered = u_reference.answered_count;
      cycles(300);
      if (u_reference.answered_count == answered)
        fail("no response after the refused start");
      wait (traffic_pushed >= 600);
      drain();

      // A request left high across a core reset must start nothing. Whether it then counts as
      // refused is not fixed, so bit 4 is not judged.
      reset_with_start_held();

      // core reset clears the refusal
      tap_load_ir(IR_BIST_CTRL);
      tap_shift_dr(1, 0, out);
      core_reset();
      wait_ready();
      csr_read(REG_STATUS, value);
      if (value[4:0] !== 5'b00001)
        fail($sformatf("STATUS after a core reset %h, expected ready only", value));
      tap_load_ir(IR_BIST_STATUS);
      read_bist_status(status, captured_at);
      if (status !== 4'b0000)
        fail($sformatf("BIST_STATUS after a core reset %b, expected 0000", status));

      // accepted on a quiet cache
      bist_window = 1;
      bist_start(start_time);
      bist_poll(0, 400, status, running_at, busy_until, polls);
      if (status !== 4'b0010)
        fail($sformatf("BIST_STATUS after an accepted start %b, expected done only", status));
      bist_results(results);
      wait_ready();
      cycles(2);
      bist_window = 0;

      // held request after a run
      reset_with_start_held();
      tap_load_ir(IR_BIST_CTRL);
      tap_shift_dr(1, 0, out);
      wait_ready();
      cycles(2000);
      for (int i = 0; i < 40; i++)
        void'(random_request());
      drain();
    endtask

    // resets of one domain alone

    // Fills are held, eight misses take every merge table entry and one more parks in slice 0, so
    // the parked request reruns every retry_wait cycles. Returns the retries seen over the window.
    static task retry_rate(int tag, int window, output int retries, output longint measured_cycles);
      logic [31:0] first_count;
      logic [31:0] last_count;
      longint first_cycle;
      int earlier;
      settle();
      earlier = u_decomp.requests_seen;
      u_decomp.hold = 1;
      for (int i = 0; i < MERGE_DEPTH; i++)
        void'(read(line_address(1 + i % 3, 10 + i, tag, 0)));
      wait_requests(earlier + MERGE_DEPTH);
      void'(read(line_address(0, 3, tag, 0)));
      cycles(100);
      csr_read(REG_RETRIES, first_count);
      first_cycle = cycle;
      cycles(window);
      csr_read(REG_RETRIES, last_count);
      measured_cycles = cycle - first_cycle;
      retries = last_count - first_count;
      if (u_decomp.requests_seen != earlier + MERGE_DEPTH)
        fail("a decompression request left while every merge table entry was taken");
      u_decomp.hold = 0;
      drain();
    endtask

    // A fill of group G stalls with beat b on the wires when a core reset comes, after beats 0 to
    // b - 1 have been taken. The beat goes up once fill_ready has fallen, as from an engine whose own
    // reset acts a cycle after the cache's, and stays there until the cache takes it after the walk.
    // The beat is of the old epoch, so it must be dropped and counted, and the first fill after the
    // reset must answer the reads of G with G's data.
    static task fill_beat_across_reset(int position, bit other_entry, int tag);
      bit [31:0] group = group_of(1, 7, tag);
      logic [4:0] id;
      logic [31:0] dropped;
      int earlier;
      int waited;

      settle();
      if (other_entry)
        note($sformatf("fill beat %0d held across a core reset, naming another entry", position));
      else
        note($sformatf("fill beat %0d held across a core reset, naming the waiting entry", position));
      earlier = u_decomp.requests_seen;
      u_decomp.beat_limit = position;
      void'(read(line_address(1, 7, tag, 0)));
      wait_requests(earlier + 1);
      id = u_decomp.last_id;
      if (other_entry)
        id[3:0] = (id[3:0] + 5) % MERGE_DEPTH;
      for (waited = 0; waited < 200 && !(u_decomp.sending && u_decomp.sent_beats == position); waited++)
        @(posedge clk);
      if (!(u_decomp.sending && u_decomp.sent_beats == position))
        fail($sformatf("fill beat %0d: the fill of group %h did not reach its beat", position, group));

      fork
        core_reset(10);
        begin
          while (rst_n !== 1'b0)
            @(posedge clk);
          for (int edges = 0; edges < 6 && fill_ready !== 1'b0; edges++)
            @(posedge clk);
          u_decomp.hold_beat(id, backing_read(group, position[2:0]), position == 7);
        end
      join
      u_decomp.beat_limit = 8;
      wait_ready();
      for (waited = 0; waited < 20 && !u_decomp.held_taken; waited++)
        @(posedge clk);
      if (!u_decomp.held_taken || u_decomp.held_taken_in_reset)
        fail($sformatf("fill beat %0d held across a core reset: taken %b, in the reset %b", position,
                       u_decomp.held_taken, u_decomp.held_taken_in_reset));
      csr_read(REG_DROPPED, dropped);
      if (dropped !== 1)
        fail($sformatf("fill beat %0d held across a core reset: DROPPED %0d, expected 1", position, dropped));

      // first fill after the reset, then hits
      for (int line = 0; line < 4; line++)
        void'(read(line_address(1, 7, tag, line)));
      drain();
      for (int line = 0; line < 4; line++)
        void'(read(line_address(1, 7, tag, line)));
      drain();
      if (u_decomp.requests_seen - earlier != 2)
        fail($sformatf("fill beat %0d held across a core reset: %0d decompression requests for group %h, expected 2",
                       position, u_decomp.requests_seen - earlier, group));
      csr_read(REG_DROPPED, dropped);
      if (dropped !== 1)
        fail($sformatf("fill beat %0d held across a core reset: DROPPED %0d after the reads, expected 1", position, dropped));
    endtask

    static task test_reset_core();
      logic [31:0] value;
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] retries;
      logic [31:0] dropped;
      logic [31:0] writebacks;
      int ticket;
      int retry_count;
      longint window;
      localparam int WAIT = 200;

      csr_write(REG_CONFIG, WAIT);
      csr_expect(REG_CONFIG, WAIT, "CONFIG");

      // traffic in flight
      u_arbiter.ready_percent = 70;
      u_decomp.ready_percent = 70;
      u_comp.ready_percent = 60;
      fork
        traffic(100000, 16);
      join_none
      wait (u_reference.answered_count > 150 && u_comp.groups_received > 2);
      for (int waited = 0; waited < 3000 && !(fill_valid && u_decomp.sent_beats > 0 && u_decomp.sent_beats < 7); waited++)
        @(posedge clk);

      // core reset during a register read
      traffic_stop = 1;
      fork
        core_reset(100);
        begin
          #40;
          csr_read(REG_ID, value);
          if (value !== ID_VALUE)
            fail($sformatf("ID read across a core reset returned %h", value));
          if (rst_n !== 1'b1)
            fail("register read acknowledged while the core was in reset");
        end
        begin
          // request in first cycle after reset
          #20;
          ticket = read(line_address(2, 6, 7, 1));
        end
      join
      wait_ticket(ticket);

      csr_expect(REG_CONFIG, WAIT, "CONFIG after a core reset");
      csr_snapshot(hits, misses, retries, dropped, writebacks);
      if (hits !== 0 || misses !== 1 || retries !== 0 || dropped !== 0 || writebacks !== 0)
        fail($sformatf("counters after a core reset and one read miss: hits %0d misses %0d retries %0d dropped %0d writebacks %0d",
                       hits, misses, retries, dropped, writebacks));

      // reloaded retry wait in use
      quiet_neighbours();
      retry_rate(40, 2000, retry_count, window);
      note($sformatf("retry reruns: %0d in %0d cycles with retry_wait %0d", retry_count, window, WAIT));
      if (retry_count > window / WAIT + 2 || retry_count < window / (WAIT + 40) - 2)
        fail($sformatf("%0d retries in %0d cycles do not match retry_wait %0d", retry_count, window, WAIT));

      for (int i = 0; i < 100; i++)
        void'(random_request());
      drain();

      // stale fill beat on the wires
      for (int position = 0; position < 8; position++)
        for (int other = 0; other < 2; other++)
          fill_beat_across_reset(position, other, 120 + 2 * position + other);
    endtask

    static task test_reset_csr();
      logic [31:0] value;
      logic [31:0] hits_before;
      int retry_count;
      longint window;
      bit ok;

      csr_write(REG_CONFIG, 200);
      u_arbiter.ready_percent = 70;
      u_decomp.ready_percent = 70;
      fork
        traffic(700);
      join_none
      wait (u_reference.answered_count > 100);
      csr_read(REG_HITS, hits_before);

      // register port reset mid-access
      fork
        csr_access(0, REG_STATUS, 0, value, ok);
        begin
          repeat (3) @(posedge csr_clk);
          csr_reset_request = 1;
          repeat (10) @(posedge csr_clk);
          csr_reset_request = 0;
          while (csr_rst_n !== 1'b1)
            @(posedge clk);
        end
      join

      // access in first cycle after reset
      csr_expect(REG_CONFIG, CONFIG_RESET, "CONFIG after a register port reset");
      csr_read(REG_HITS, value);
      if (value < hits_before)
        fail($sformatf("HITS went from %0d to %0d across a register port reset", hits_before, value));
      wait (traffic_pushed >= 700);
      drain();

      // retry wait back to reset value
      quiet_neighbours();
      retry_rate(41, 1000, retry_count, window);
      note($sformatf("retry reruns: %0d in %0d cycles after a register port reset", retry_count, window));
      if (retry_count > window / CONFIG_RESET + 2 || retry_count < window / (CONFIG_RESET + 40) - 2)
        fail($sformatf("%0d retries in %0d cycles do not match retry_wait %0d", retry_count, window, CONFIG_RESET));

      csr_write(REG_CONFIG, 32'h33);
      csr_expect(REG_CONFIG, 32'h33, "CONFIG");
      for (int i = 0; i < 60; i++)
        void'(random_request());
      drain();
    endtask

    static task test_reset_tap();
      logic [431:0] results;
      realtime start_time;
      realtime running_at = 0;
      realtime busy_until;
      int polls = 0;
      logic [511:0] out;
      logic [3:0] status;
      realtime captured_at;
      logic [31:0] value;

      u_arbiter.ready_percent = 70;
      fork
        traffic(500);
      join_none
      wait (u_reference.answered_count > 50);

      // TAP reset mid-IDCODE shift
      tap_reset_to_idle();
      fork
        tap_shift_dr(32, 0, out);
        begin
          repeat (12) @(posedge tck);
          #7.3;
          tap_reset_request = 1;
        end
      join

      // BIST start during TAP reset
      tap_shift_ir(IR_BIST_CTRL, status);
      tap_shift_dr(1, 1, out);
      @(posedge tck);
      tap_reset_request = 0;
      while (trst_n !== 1'b1)
        @(posedge clk);

      // IDCODE from the first TCK
      tap_clock(0);
      check_idcode();
      tap_load_ir(IR_BIST_STATUS);
      read_bist_status(status, captured_at);
      if (status !== 4'b0000)
        fail($sformatf("BIST_STATUS after a TAP reset %b, expected 0000", status));
      csr_read(REG_STATUS, value);
      if (value[4:1] !== 4'b0000)
        fail($sformatf("STATUS after a TAP reset %h, BIST bits set", value));
      wait (traffic_pushed >= 500);
      drain();

      // BIST run across a TAP reset
      core_reset();
      wait_ready();
      bist_window = 1;
      tap_reset_to_idle();
      bist_start(start_time);
      bist_poll(1, 50, status, running_at, busy_until, polls);
      tap_reset_request = 1;
      repeat (3) @(posedge tck);
      @(posedge tck);
      tap_reset_request = 0;
      while (trst_n !== 1'b1)
        @(posedge clk);
      tap_clock(0);
      bist_poll(0, 400, status, running_at, busy_until, polls);
      if (status !== 4'b0010)
        fail($sformatf("BIST_STATUS after a run across a TAP reset %b, expected done only", status));
      bist_results(results);
      wait_ready();
      cycles(2);
      bist_window = 0;
      for (int i = 0; i < 40; i++)
        void'(random_request());
      drain();
    endtask

    // registers

    static task test_csr();
      int retry_count;
      longint window;
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] retries;
      logic [31:0] dropped;
      logic [31:0] writebacks;
      int expect_hits = 0;
      int expect_misses = 0;
      int expect_dropped = 0;
      int earlier;
      longint released;
      bit [31:0] group;

      csr_expect(REG_ID, ID_VALUE, "ID");
      csr_expect(REG_CONFIG, CONFIG_RESET, "CONFIG");
      csr_expect(REG_STATUS, 32'h1, "STATUS");
      csr_snapshot(hits, misses, retries, dropped, writebacks);
      if ({hits, misses, retries, dropped, writebacks} !== 0)
        fail("counters not zero after reset");

      // unused and read-only addresses
      for (int addr = 8'h24; addr < 256; addr += 4)
        csr_expect(addr, 0, "unused");
      csr_expect(8'h0C, 0, "unused");
      for (int addr = 0; addr < 256; addr += 4)
        if (addr != REG_CONFIG)
          csr_write(addr, 32'hFFFFFFFF);
      csr_expect(REG_ID, ID_VALUE, "ID after a write");
      csr_expect(REG_STATUS, 32'h1, "STATUS after a write");
      csr_expect(REG_CONFIG, CONFIG_RESET, "CONFIG after writes elsewhere");
      csr_expect(8'h0C, 0, "unused after a write");
      csr_expect(8'hFC, 0, "unused after a write");
      csr_snapshot(hits, misses, retries, dropped, writebacks);
      if ({hits, misses, retries, dropped, writebacks} !== 0)
        fail("a counter took a register write");

      // CONFIG keeps retry_wait only
      csr_write(REG_CONFIG, 32'hFFFFFFFF);
      csr_expect(REG_CONFIG, 32'h000000FF, "CONFIG");
      csr_write(REG_CONFIG, 32'h0);
      csr_expect(REG_CONFIG, 32'h0, "CONFIG");
      csr_write(REG_CONFIG, 32'hA5);
      csr_expect(REG_CONFIG, 32'hA5, "CONFIG");
      csr_write(REG_CONFIG, 32'hFF);

      // one miss, then three hits
      void'(read(line_address(0, 1, 60, 0)));
      drain();
      expect_misses += 1;
      void'(read(line_address(0, 1, 60, 0)));
      void'(read(line_address(0, 1, 60, 1)));
      void'(write(line_address(0, 1, 60, 2), 0));
      drain();
      expect_hits += 3;

      // second read attached to entry
      u_decomp.latency_min = 40;
      u_decomp.latency_max = 40;
      void'(read(line_address(1, 2, 60, 0)));
      void'(read(line_address(1, 2, 60, 1)));
      drain();
      expect_misses += 2;
      u_decomp.latency_min = 10;

      // Exactly one retry. The parked miss in slice 0 reruns after the next install of its
      // slice has written its tag, long before retry_wait (255) runs out, and an entry is then free.
      settle();
      u_decomp.hold = 1;
      u_decomp.in_order = 1;
      earlier = u_decomp.requests_seen;
      for (int i = 0; i < MERGE_DEPTH; i++)
        void'(read(line_address(i < 2 ? 0 : 1 + i % 3, 12 + i, 61, 0)));
      wait_requests(earlier + MERGE_DEPTH);
      void'(read(line_address(0, 3, 61, 0)));
      cycles(60);
      u_decomp.hold = 0;
      released = cycle;
      wait_requests(earlier + MERGE_DEPTH + 1, 400);
      group = group_of(0, 3, 61);
      if (u_decomp.request_cycle.exists(group) && u_decomp.request_cycle[group] - released > 150)
        fail($sformatf("the parked miss was decompressed %0d cycles after the fills were released, not after the next install of its slice",
                       u_decomp.request_cycle[group] - released));
      drain();
      u_decomp.in_order = 0;
      expect_misses += MERGE_DEPTH + 1;

      // dropped fill beats
      u_decomp.inject(5'd15);
      cycles(20);
      expect_dropped += 8;
      u_decomp.hold = 1;
      earlier = u_decomp.requests_seen;
      void'(read(line_address(2, 4, 62, 3)));
      wait_requests(earlier + 1);
      u_decomp.inject({~u_decomp.last_id[4], u_decomp.last_id[3:0]});
      cycles(30);
      u_decomp.hold = 0;
      drain();
      expect_dropped += 8;
      expect_misses += 1;

      // dirty group evicted by clean ones
      void'(write(line_address(2, 7, 63, 0), 1));
      drain();
      for (int tag = 64; tag < 71; tag++)
        void'(read(line_address(2, 7, tag, 1)));
      drain();
      expect_misses += 8;
      group = group_of(2, 7, 63);
      if (!u_comp.received_of.exists(group))
        fail("the dirty group was not written back");
      cycles(100);

      csr_snapshot(hits, misses, retries, dropped, writebacks);
      if (hits !== expect_hits)
        fail($sformatf("HITS %0d, expected %0d", hits, expect_hits));
      if (misses !== expect_misses)
        fail($sformatf("MISSES %0d, expected %0d", misses, expect_misses));
      if (retries !== 1)
        fail($sformatf("RETRIES %0d, expected 1", retries));
      if (dropped !== expect_dropped)
        fail($sformatf("DROPPED %0d, expected %0d", dropped, expect_dropped));
      if (writebacks !== u_comp.groups_received)
        fail($sformatf("WRITEBACKS %0d, the compression engine took %0d groups", writebacks, u_comp.groups_received));
      csr_expect(REG_STATUS, 32'h1, "STATUS");

      // retry_wait 0 acts as 1, so a parked miss reruns as often as the slice can look it up
      csr_write(REG_CONFIG, 0);
      retry_rate(64, 600, retry_count, window);
      note($sformatf("retry reruns: %0d in %0d cycles with retry_wait 0", retry_count, window));
      if (retry_count < window / 41 - 2)
        fail($sformatf("%0d retries in %0d cycles with retry_wait 0", retry_count, window));
      csr_expect(REG_CONFIG, 0, "CONFIG");
    endtask

    // directed cases

    static task fresh_case(string name);
      quiet_neighbours();
      core_reset(40);
      wait_ready();
      note($sformatf("case %s", name));
    endtask

    static task case_r1_tag_forward();
      bit [31:0] group_a = group_of(0, 5, 1);
      bit [31:0] group_b = group_of(0, 5, 2);
      int earlier;
      fresh_case("r1_tag_forward");
      void'(read(line_address(0, 5, 1, 0)));
      void'(read(line_address(0, 5, 2, 0)));
      drain();

      // two write hits two cycles apart
      earlier = u_decomp.requests_seen;
      void'(write(line_address(0, 5, 1, 1), 1));
      void'(write(line_address(0, 5, 2, 1), 1));
      drain();
      if (u_decomp.requests_seen != earlier)
        fail("r1: the two writes did not both hit");

      // six more groups evict both
      for (int tag = 10; tag < 16; tag++)
        void'(read(line_address(0, 5, tag, 0)));
      drain();
      cycles(100);
      for (int i = 0; i < 2; i++) begin
        bit [31:0] group = i == 0 ? group_a : group_b;
        if (!u_comp.received_of.exists(group))
          fail($sformatf("r1: written group %h was evicted without a write-back", group));
        else
          for (int b = 0; b < 8; b++)
            if (u_comp.written_beat(group, b[2:0]) !== expected_read(group, b[2:0]))
              fail($sformatf("r1: write-back of group %h beat %0d holds %h, expected %h", group, b,
                             u_comp.written_beat(group, b[2:0]), expected_read(group, b[2:0])));
      end
      void'(read(line_address(0, 5, 1, 1)));
      void'(read(line_address(0, 5, 2, 1)));
      drain();
    endtask

    // The answer of the allocating read is held, so the entry stays allocated over the install.
    // An install commits only after its attached answers are taken, so the four evictions of
    // the set follow the release; the write to the evicted group must then allocate anew.
    static task case_r2_entry_stops_matching();
      bit [31:0] group = group_of(1, 9, 3);
      int earlier;
      fresh_case("r2_entry_stops_matching");
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      earlier = u_decomp.requests_seen;
      u_arbiter.hold_response = 1;
      void'(read(line_address(1, 9, 3, 0)));
      wait_requests(earlier + 1);
      while (!u_decomp.fill_done_cycle.exists(group))
        @(posedge clk);

      // seven write-allocated groups
      for (int tag = 20; tag < 27; tag++)
        void'(write(line_address(1, 9, tag, 0), 1));
      cycles(200);
      u_arbiter.hold_response = 0;
      u_arbiter.ready_percent = 30;
      drain();
      cycles(100);
      for (int tag = 20; tag < 23; tag++)
        if (!u_comp.received_of.exists(group_of(1, 9, tag)))
          fail($sformatf("r2: group of tag %0d was not evicted dirty", tag));

      void'(write(line_address(1, 9, 3, 2), 1));
      drain();
      if (!u_decomp.requests_of.exists(group) || u_decomp.requests_of[group] != 2)
        fail("r2: the write to the evicted group did not allocate a new entry");
      u_arbiter.ready_percent = 100;
      void'(read(line_address(1, 9, 3, 2)));
      void'(read(line_address(1, 9, 3, 0)));
      drain();
    endtask

    static task case_r5_same_line_order();
      fresh_case("r5_same_line_order");
      u_arbiter.ready_percent = 40;
      u_decomp.latency_min = 30;
      u_decomp.latency_max = 30;
      void'(read(line_address(2, 3, 4, 1)));
      for (int i = 0; i < 30; i++) begin
        cycles(2 + $urandom_range(2));
        if (i == 9 || i == 20)
          void'(write(line_address(2, 3, 4, 1), 0));
        else
          void'(read(line_address(2, 3, 4, i % 7 == 3 ? 2 : 1)));
      end
      drain();
    endtask

    static task case_r6_attach_full();
      fresh_case("r6_attach_full");
      u_decomp.latency_min = 40;
      u_decomp.latency_max = 40;
      for (int i = 0; i < 8; i++)
        void'(read(line_address(3, 12, 5, i % 4)));
      drain();

      // again, with the attached read open
      for (int i = 0; i < 6; i++)
        void'(read(line_address(3, 13, 5, i % 2)));
      void'(write(line_address(3, 13, 5, 1), 0));
      void'(read(line_address(3, 13, 5, 1)));
      drain();
    endtask

    static task case_r7_retry_depth();
      int earlier;
      fresh_case("r7_retry_depth");
      earlier = u_decomp.requests_seen;
      u_decomp.hold = 1;
      for (int set = 0; set <= MERGE_DEPTH; set++)
        void'(read(line_address(0, set, 6, 0)));
      wait_requests(earlier + MERGE_DEPTH);
      cycles(80);
      if (u_decomp.requests_seen != earlier + MERGE_DEPTH)
        fail($sformatf("r7: %0d decompression requests with %0d merge table entries",
                       u_decomp.requests_seen - earlier, MERGE_DEPTH));
      u_decomp.hold = 0;
      drain();
    endtask

    static task case_merged_write_before_install();
      bit [31:0] group = group_of(1, 3, 7);
      int earlier;
      fresh_case("case_merged_write_before_install");
      earlier = u_decomp.requests_seen;
      u_decomp.hold = 1;
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      void'(read(line_address(1, 1, 7, 0)));
      void'(read(line_address(1, 2, 7, 0)));
      void'(read(line_address(1, 3, 7, 0)));
      wait_requests(earlier + 3);
      for (int i = 0; i < 4; i++)
        void'(read(line_address(2 + i % 2, 1 + i / 2, 7, 0)));
      wait_requests(earlier + 7);
      u_decomp.hold = 0;

      // write during later fills
      while (!u_decomp.fill_done_cycle.exists(group))
        @(posedge clk);
      void'(write(line_address(1, 3, 7, 2), 1));
      drain();
      void'(read(line_address(1, 3, 7, 2)));
      drain();
    endtask

    static task case_wb_done_order();
      bit [31:0] group = group_of(2, 20, 9);
      int waited;
      fresh_case("case_wb_done_order");

      // slow store after write-back
      u_comp.delay_min = 150;
      u_comp.delay_max = 150;
      void'(write(line_address(2, 20, 9, 0), 1));
      drain();
      for (int tag = 30; tag < 37; tag++)
        void'(read(line_address(2, 20, tag, 0)));
      for (waited = 0; waited < 2000 && !u_comp.received_of.exists(group); waited++)
        @(posedge clk);
      void'(read(line_address(2, 20, 9, 0)));
      drain();
      if (!u_comp.done_cycle.exists(group) || !u_decomp.request_cycle.exists(group) ||
          u_decomp.request_cycle[group] <= u_comp.done_cycle[group])
        fail("wb_done order: the group was requested again before its wb_done");

      // write-back held by wb_ready
      group = group_of(3, 21, 9);
      u_comp.delay_min = 60;
      u_comp.delay_max = 60;
      void'(write(line_address(3, 21, 9, 3), 1));
      drain();
      u_comp.ready_percent = 0;
      for (int tag = 30; tag < 37; tag++)
        void'(read(line_address(3, 21, tag, 0)));
      drain();
      void'(read(line_address(3, 21, 9, 3)));
      cycles(100);
      u_comp.ready_percent = 100;
      drain();
      if (!u_comp.done_cycle.exists(group) || u_decomp.request_cycle[group] <= u_comp.done_cycle[group])
        fail("wb_done order: the group held in the write-back buffer was requested again before its wb_done");
    endtask

    // An install must not take a way whose hit is still waiting for its data access. Installs
    // into way 0 of six other sets keep way 0's data macros busy while a masked write hits group A
    // in way 0 of set 4, and hits to the other three ways turn the pseudo-LRU back to way 0. A
    // miss to set 4 then installs there while the write still waits.
    static task case_victim_with_pending_hit();
      int earlier;
      fresh_case("case_victim_with_pending_hit");
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      for (int tag = 1; tag <= 4; tag++)
        void'(read(line_address(3, 4, tag, 0)));
      drain();

      u_decomp.hold = 1;
      earlier = u_decomp.requests_seen;
      for (int set = 10; set < 16; set++)
        void'(read(line_address(3, set, 1, 0)));
      wait_requests(earlier + 6);
      u_decomp.hold = 0;
      while (!u_decomp.fill_done_cycle.exists(group_of(3, 11, 1)))
        @(posedge clk);
      void'(write(line_address(3, 4, 1, 0), 0));
      void'(read(line_address(3, 4, 3, 1)));
      void'(read(line_address(3, 4, 2, 1)));
      void'(read(line_address(3, 4, 4, 1)));
      void'(read(line_address(3, 4, 9, 2)));
      drain();
      cycles(100);
      void'(read(line_address(3, 4, 1, 0)));
      drain();
    endtask

    // A wb_done pulse with no written-back group unreported must be ignored. It comes while an
    // evicted dirty group still waits in the cache behind wb_ready, so that group must still
    // hold back the decompression of its group until its own pulse.
    static task case_unreported_wb_done();
      bit [31:0] group = group_of(1, 17, 11);
      fresh_case("case_unreported_wb_done");
      u_comp.stray_pulse = 1;
      cycles(10);
      u_comp.delay_min = 60;
      u_comp.delay_max = 60;
      void'(write(line_address(1, 17, 11, 1), 1));
      drain();
      u_comp.ready_percent = 0;
      for (int tag = 30; tag < 37; tag++)
        void'(read(line_address(1, 17, tag, 0)));
      drain();
      cycles(20);
      u_comp.stray_pulse = 1;
      cycles(10);
      void'(read(line_address(1, 17, 11, 1)));
      cycles(100);
      u_comp.ready_percent = 100;
      drain(3000);
      if (!u_comp.done_cycle.exists(group) || !u_decomp.request_cycle.exists(group) ||
          u_decomp.request_cycle[group] <= u_comp.done_cycle[group])
        fail("unreported wb_done: the group was requested again before its own wb_done");
    endtask

    // Six installs run back to back in slice 0 while hits and then a miss go to other sets of
    // that slice. The install misses have all left before the fills come, so no lookup waits
    // behind a miss record of its slice.
    static task case_lookup_during_install();
      int hits[$];
      int miss_ticket;
      int earlier;
      longint worst = 0;
      longint delay;
      fresh_case("case_lookup_during_install");

      // Hit groups and the groups that precede the installs are both first in an empty set, so
      // they sit in the same way and the installs below go to another way.
      for (int set = 0; set < 4; set++)
        void'(read(line_address(0, set, 1, 0)));
      for (int set = 8; set < 14; set++)
        void'(read(line_address(0, set, 2, 0)));
      drain();

      u_decomp.hold = 1;
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      earlier = u_decomp.requests_seen;
      for (int set = 8; set < 14; set++)
        void'(read(line_address(0, set, 3, 0)));
      wait_requests(earlier + 6);
      cycles(20);
      u_decomp.hold = 0;
      while (!u_decomp.fill_done_cycle.exists(group_of(0, 8, 3)))
        @(posedge clk);
      for (int i = 0; i < 12; i++) begin
        hits.push_back(read(line_address(0, i % 4, 1, i / 4)));
        cycles(3);
      end
      miss_ticket = read(line_address(0, 20, 3, 0));
      drain();
      foreach (hits[i])
        if (u_arbiter.first_cycle[hits[i]] - u_arbiter.accept_cycle[hits[i]] > worst)
          worst = u_arbiter.first_cycle[hits[i]] - u_arbiter.accept_cycle[hits[i]];
      delay = u_decomp.request_cycle[group_of(0, 20, 3)] - u_arbiter.accept_cycle[miss_ticket];
      note($sformatf("lookup during install: slowest hit %0d cycles, miss request after %0d cycles", worst, delay));
      if (worst > 16)
        fail($sformatf("a hit to another set took %0d cycles during installs", worst));
      if (delay > 25)
        fail($sformatf("a miss to another set waited %0d cycles for its decompression request during installs", delay));
    endtask

    // At most two installs are in flight in one slice. While rsp_ready is held low no install
    // can commit, because the answer of its allocating read is not taken, so of three misses to
    // sets full of dirty groups only two may be granted and write their victims back before the
    // release. Each round adds one more install ahead, so that the three rounds start the
    // slice's installs at three different points of its own order.
    static task case_installs_in_flight();
      int written;
      fresh_case("installs_in_flight");
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      for (int round = 0; round < 3; round++) begin
        for (int set = 3 * round + 1; set <= 3 * round + 3; set++)
          for (int tag = 70; tag < 74; tag++)
            void'(write(line_address(0, set, tag, 0), 1));
        void'(read(line_address(0, 20 + round, 70, 0)));
        settle();
        written = u_comp.groups_received;

        u_arbiter.hold_response = 1;
        for (int set = 3 * round + 1; set <= 3 * round + 3; set++)
          void'(read(line_address(0, set, 80, 1)));
        cycles(400);
        if (u_comp.groups_received - written > 2)
          fail($sformatf("installs in flight: %0d dirty victims of one slice written back while no install could commit",
                         u_comp.groups_received - written));
        u_arbiter.hold_response = 0;
        drain();
        cycles(100);
        if (u_comp.groups_received - written != 3)
          fail($sformatf("installs in flight: %0d of 3 dirty victims written back", u_comp.groups_received - written));
      end
    endtask

    // Hits move the pseudo-LRU bits as installs do. Every set of every slice gets four groups and
    // then a hit to one of them, so the next install must evict the group that the bits name and
    // keep the other three.
    static task case_plru_after_hits();
      bit [31:0] evicted[4][32];
      int earlier;
      fresh_case("plru_after_hits");
      foreach (way_valid[slice, set, way]) begin
        way_valid[slice][set][way] = 0;
        plru[slice][set] = 0;
      end
      for (int tag = 90; tag < 94; tag++) begin
        for (int set = 0; set < 32; set++)
          for (int slice = 0; slice < 4; slice++) begin
            void'(read(line_address(slice, set, tag, 0)));
            note_install(slice, set, tag);
          end
        drain();
      end

      for (int set = 0; set < 32; set++)
        for (int slice = 0; slice < 4; slice++) begin
          void'(read(line_address(slice, set, 90, 1)));
          plru_touch(slice, set, 0);
          evicted[slice][set] = way_group[slice][set][victim_way(slice, set)];
        end
      drain();
      for (int set = 0; set < 32; set++)
        for (int slice = 0; slice < 4; slice++) begin
          void'(read(line_address(slice, set, 94, 0)));
          note_install(slice, set, 94);
        end
      drain();

      // kept groups hit, evicted misses
      earlier = u_decomp.requests_seen;
      for (int set = 0; set < 32; set++)
        for (int slice = 0; slice < 4; slice++)
          for (int tag = 90; tag < 94; tag++)
            if (group_of(slice, set, tag) != evicted[slice][set])
              void'(read(line_address(slice, set, tag, 2)));
      drain();
      if (u_decomp.requests_seen != earlier)
        fail($sformatf("pseudo-LRU: %0d groups that should have stayed were evicted", u_decomp.requests_seen - earlier));
      for (int set = 0; set < 32; set++)
        for (int slice = 0; slice < 4; slice++)
          void'(read({evicted[slice][set], 2'd3, 6'd0}));
      drain();
      if (u_decomp.requests_seen - earlier != 128)
        fail($sformatf("pseudo-LRU: %0d of 128 groups that should have been evicted missed", u_decomp.requests_seen - earlier));
    endtask

    // The pseudo-LRU bits name way 0, which holds a dirty group, while way 2 of the same tag row
    // holds a clean one. The next miss of the set must evict the dirty group and write it back
    // with its data, and keep the other three. Each group is read alone, so that the groups
    // fill the ways in order.
    static task case_dirty_victim_choice();
      bit [31:0] dirty_group = group_of(2, 14, 41);
      int touch_order[3] = '{43, 42, 44};
      int earlier;
      fresh_case("dirty_victim_choice");
      for (int tag = 41; tag < 45; tag++) begin
        void'(read(line_address(2, 14, tag, 0)));
        drain();
      end

      // write way 0, then touch ways 2, 1 and 3
      void'(write(line_address(2, 14, 41, 1), 1));
      drain();
      foreach (touch_order[i]) begin
        void'(read(line_address(2, 14, touch_order[i], 1)));
        drain();
      end

      earlier = u_comp.groups_received;
      void'(read(line_address(2, 14, 45, 0)));
      drain();
      cycles(100);
      if (u_comp.groups_received - earlier != 1 || !u_comp.received_of.exists(dirty_group))
        fail($sformatf("dirty victim: %0d groups written back, expected group %h alone",
                       u_comp.groups_received - earlier, dirty_group));
      else
        for (int b = 0; b < 8; b++)
          if (u_comp.written_beat(dirty_group, b[2:0]) !== expected_read(dirty_group, b[2:0]))
            fail($sformatf("dirty victim: write-back of group %h beat %0d holds %h, expected %h", dirty_group, b,
                           u_comp.written_beat(dirty_group, b[2:0]), expected_read(dirty_group, b[2:0])));

      earlier = u_decomp.requests_seen;
      for (int tag = 42; tag < 46; tag++)
        void'(read(line_address(2, 14, tag, 3)));
      drain();
      if (u_decomp.requests_seen != earlier)
        fail("dirty victim: a group other than the victim was evicted");
      void'(read(line_address(2, 14, 41, 1)));
      drain();
    endtask

    // A parked request reruns every retry_wait cycles while an install of another set of its
    // slice waits for its grant. Three installs of slice 0 are held by rsp_ready, so the third
    // is taken into the slice's last slot and cannot be granted, and further misses fill the
    // merge table so that a read of slice 0 is retried.
    static task case_retry_beside_install();
      logic [31:0] first_count;
      logic [31:0] last_count;
      longint first_cycle;
      int retries;
      int earlier;
      localparam int WINDOW = 640;
      fresh_case("retry_beside_install");
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      u_arbiter.hold_response = 1;
      earlier = u_decomp.requests_seen;
      for (int set = 1; set <= 3; set++)
        void'(read(line_address(0, set, 50, 0)));
      wait_requests(earlier + 3);
      while (!u_decomp.fill_done_cycle.exists(group_of(0, 3, 50)))
        @(posedge clk);

      u_decomp.hold = 1;
      for (int i = 0; i < MERGE_DEPTH - 3; i++)
        void'(read(line_address(1 + i % 3, 20 + i, 50, 0)));
      wait_requests(earlier + MERGE_DEPTH);
      void'(read(line_address(0, 10, 50, 0)));
      cycles(100);
      csr_read(REG_RETRIES, first_count);
      first_cycle = cycle;
      cycles(WINDOW);
      csr_read(REG_RETRIES, last_count);
      retries = last_count - first_count;
      note($sformatf("retry beside install: %0d retries in %0d cycles with retry_wait %0d", retries,
                     cycle - first_cycle, CONFIG_RESET));
      if (retries < WINDOW / (int'(CONFIG_RESET) + 40) - 2)
        fail($sformatf("retry beside install: %0d retries in %0d cycles, expected one every %0d cycles", retries,
                       cycle - first_cycle, CONFIG_RESET));
      u_decomp.hold = 0;
      u_arbiter.hold_response = 0;
      drain();
    endtask

    // 256 back-to-back hits in one order, each to its own resident line. Order 0 sends every
    // request to slice 0, order 1 sixteen to each slice in turn and order 2 one to each slice in
    // turn. Writes are unmasked. The requests are queued first and released on an even or an odd
    // cycle, so that the first one meets either phase of the tag macros' cycles.
    static task hit_order(string name, int order, bit writes, int tag);
      real worst = 0;
      for (int parity = 0; parity < 2; parity++) begin
        int first;
        real rate;
        int earlier = u_decomp.requests_seen;
        int sent[4] = '{0, 0, 0, 0};
        u_arbiter.gap_percent = 100;
        for (int i = 0; i < 256; i++) begin
          int slice = order == 0 ? 0 : order == 1 ? (i / 16) % 4 : i % 4;
          int index = sent[slice];
          logic [39:0] addr = line_address(slice, index % 16, tag + (index / 16) % 4, index / 64);
          int ticket = writes ? write(addr, 1) : read(addr);
          sent[slice]++;
          if (i == 0)
            first = ticket;
        end
        cycles(2);
        while (cycle % 2 != parity)
          @(posedge clk);
        u_arbiter.gap_percent = 0;
        drain();
        if (u_decomp.requests_seen != earlier)
          fail($sformatf("hit rate %s: %0d decompression requests where every request should hit", name,
                         u_decomp.requests_seen - earlier));
        rate = response_span(first, 256);
        if (parity)
          note($sformatf("hit rate %s from an odd cycle: %.3f cycles per line", name, rate));
        else
          note($sformatf("hit rate %s from an even cycle: %.3f cycles per line", name, rate));
        if (rate > worst)
          worst = rate;
      end
      $display("FIGURE hit_cycles_per_line_%s %.3f", name, worst);
      if (worst > 2.0)
        fail($sformatf("hit rate %s: %.3f cycles per line, limit 2.0", name, worst));
    endtask

    // Sets 0 to 15 of every slice hold four groups, so the orders below meet every way.
    static task case_hit_rate_orders();
      localparam int TAG = 140;
      fresh_case("hit_rate_orders");
      for (int tag = TAG; tag < TAG + 4; tag++)
        for (int set = 0; set < 16; set++)
          for (int slice = 0; slice < 4; slice++)
            void'(read(line_address(slice, set, tag, 0)));
      settle();

      hit_order("reads_one_slice", 0, 0, TAG);
      hit_order("reads_sixteen_each_slice", 1, 0, TAG);
      hit_order("reads_round_robin", 2, 0, TAG);
      hit_order("writes_one_slice", 0, 1, TAG);
      hit_order("writes_round_robin", 2, 1, TAG);
    endtask

    // Twelve dirty victims of one slice follow each other while wb_ready is held low. The first
    // eight fill the write-back queue and the ninth stalls on the up channel with most of its
    // beats still in the slice's eviction line buffer, so the read-out of the tenth victim must
    // wait for those beats to leave before it takes their banks. Every write-back beat is then
    // checked, and every line of the evicted groups is read back.
    static task case_evictions_behind_wb_ready(int slice);
      localparam int SETS = 12;
      localparam int TAG = 120;
      bit [31:0] victims[SETS];
      int received[SETS];
      int written;
      int earlier;
      fresh_case($sformatf("evictions_behind_wb_ready, slice %0d", slice));
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      for (int set = 0; set < 32; set++) begin
        plru[slice][set] = 0;
        for (int way = 0; way < 4; way++)
          way_valid[slice][set][way] = 0;
      end

      // four dirty groups a set
      for (int tag = TAG; tag < TAG + 4; tag++)
        for (int set = 0; set < SETS; set++) begin
          void'(write(line_address(slice, set, tag, tag % 4), 1));
          note_install(slice, set, tag);
        end
      settle();

      // one new group a set with the write-back channel closed
      for (int set = 0; set < SETS; set++) begin
        victims[set] = way_group[slice][set][victim_way(slice, set)];
        received[set] = u_comp.received_of.exists(victims[set]) ? u_comp.received_of[victims[set]] : 0;
      end
      written = u_comp.groups_received;
      earlier = u_decomp.requests_seen;
      u_comp.ready_percent = 0;
      for (int set = 0; set < SETS; set++) begin
        void'(read(line_address(slice, set, TAG + 4, 0)));
        note_install(slice, set, TAG + 4);
      end
      cycles(600);
      note($sformatf("evictions behind wb_ready: %0d of %0d misses sent while held", u_decomp.requests_seen - earlier, SETS));
      if (u_decomp.requests_seen - earlier < 10)
        fail($sformatf("evictions behind wb_ready: only %0d misses of slice %0d went out while wb_ready was low",
                       u_decomp.requests_seen - earlier, slice));
      u_comp.ready_percent = 100;
      drain();
      cycles(100);

      // each victim once, with its own data
      if (u_comp.groups_received - written != SETS)
        fail($sformatf("evictions behind wb_ready: %0d groups written back from slice %0d, expected %0d",
                       u_comp.groups_received - written, slice, SETS));
      for (int set = 0; set < SETS; set++)
        if (!u_comp.received_of.exists(victims[set]) || u_comp.received_of[victims[set]] != received[set] + 1)
          fail($sformatf("evictions behind wb_ready: dirty victim %h of slice %0d set %0d was not written back once",
                         victims[set], slice, set));
        else
          for (int b = 0; b < 8; b++)
            if (u_comp.written_beat(victims[set], b[2:0]) !== expected_read(victims[set], b[2:0]))
              fail($sformatf("evictions behind wb_ready: write-back of group %h beat %0d holds %h, expected %h",
                             victims[set], b, u_comp.written_beat(victims[set], b[2:0]),
                             expected_read(victims[set], b[2:0])));

      // evicted groups read back
      for (int set = 0; set < SETS; set++)
        for (int line = 0; line < 4; line++)
          void'(read({victims[set], line[1:0], 6'd0}));
      drain();
    endtask

    static task test_directed();
      case_r1_tag_forward();
      case_r2_entry_stops_matching();
      case_r5_same_line_order();
      case_r6_attach_full();
      case_r7_retry_depth();
      case_merged_write_before_install();
      case_wb_done_order();
      case_lookup_during_install();
      case_unreported_wb_done();
      case_victim_with_pending_hit();
      case_installs_in_flight();
      case_plru_after_hits();
      case_dirty_victim_choice();
      case_retry_beside_install();
      case_hit_rate_orders();
      for (int slice = 0; slice < 4; slice++)
        case_evictions_behind_wb_ready(slice);
    endtask

    // protocol model counterexamples

    // Fills of other groups stay on the fill channel while the allocating write waits for a free
    // staging write cycle; the read of the same line attached behind it must see the write.
    static task case_m1_write_allocates_read_attaches();
      int earlier;
      fresh_case("m1_write_allocates_read_attaches");
      u_decomp.hold = 1;
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      earlier = u_decomp.requests_seen;
      for (int i = 0; i < 6; i++)
        void'(read(line_address(i % 2 == 0 ? 0 : 2, 8 + i, 20, 0)));
      wait_requests(earlier + 6);
      u_decomp.hold = 0;
      while (!u_decomp.fill_done_cycle.exists(group_of(0, 8, 20)))
        @(posedge clk);
      void'(write(line_address(1, 6, 20, 3), 0));
      void'(read(line_address(1, 6, 20, 3)));
      void'(read(line_address(3, 9, 20, 0)));
      drain();
      void'(read(line_address(1, 6, 20, 3)));
      drain();
    endtask

    // The answer of an attached read is held after the install stream, and a write to the same
    // line then comes; its acknowledge must not overtake the read (M4). The same with the write's
    // own acknowledge held and a read behind it (M9).
    static task case_m4_m9_commit_waits();
      bit [31:0] group;
      fresh_case("m4_m9_commit_waits");
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      group = group_of(2, 11, 21);
      u_arbiter.hold_response = 1;
      void'(read(line_address(2, 11, 21, 1)));
      while (!u_decomp.fill_done_cycle.exists(group))
        @(posedge clk);
      cycles(30);
      void'(write(line_address(2, 11, 21, 1), 1));
      cycles(60);
      u_arbiter.hold_response = 0;
      drain();

      group = group_of(2, 12, 21);
      u_arbiter.hold_response = 1;
      void'(write(line_address(2, 12, 21, 1), 0));
      while (!u_decomp.fill_done_cycle.exists(group))
        @(posedge clk);
      cycles(30);
      void'(read(line_address(2, 12, 21, 1)));
      cycles(60);
      u_arbiter.hold_response = 0;
      drain();
    endtask

    // A write comes to a group just as its offer is taken, at a sweep of delays around the last
    // beat of its fill (negative: before it). Fills of three other groups follow on the fill
    // channel and keep the staging write port busy, so that the write can reach the top after
    // the offer is taken. The group must install dirty, so the write comes back after the group
    // is evicted (M5, M6).
    static task case_m5_m6_write_at_offer();
      int earlier;
      fresh_case("m5_m6_write_at_offer");
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      for (int delay = -6; delay < 12; delay++) begin
        int set = 14 + delay;
        bit [31:0] group = group_of(1, set, 22);
        u_decomp.hold = 1;
        earlier = u_decomp.requests_seen;
        void'(read(line_address(1, set, 22, 0)));
        wait_requests(earlier + 1);
        for (int slice = 0; slice < 4; slice++)
          if (slice != 1)
            void'(read(line_address(slice, set, 22, 1)));
        wait_requests(earlier + 4);
        u_decomp.hold = 0;
        if (delay < 0)
          while (!(u_decomp.sending && u_decomp.current.group == group && u_decomp.sent_beats >= 8 + delay))
            @(posedge clk);
        else begin
          while (!u_decomp.fill_done_cycle.exists(group))
            @(posedge clk);
          cycles(delay);
        end
        void'(write(line_address(1, set, 22, 2), 1));
        drain();
        for (int tag = 40; tag < 47; tag++)
          void'(read(line_address(1, set, tag, 0)));
        drain();
        cycles(60);
        if (!u_comp.received_of.exists(group))
          fail($sformatf("m5: group %h written at %0d cycles from the end of its fill was evicted without a write-back",
                         group, delay));
        void'(read(line_address(1, set, 22, 2)));
        drain();
      end
    endtask

    // A read hit waits for rsp_ready while its group is evicted clean and a write to the same
    // line misses and merges; the write's acknowledge must not overtake the read (M8).
    static task case_m8_hit_waits_for_response();
      fresh_case("m8_hit_waits_for_response");
      void'(read(line_address(3, 20, 23, 0)));
      drain();
      u_arbiter.ready_percent = 15;
      void'(read(line_address(3, 20, 23, 1)));
      for (int tag = 50; tag < 54; tag++)
        void'(write(line_address(3, 20, tag, 0), 1));
      void'(write(line_address(3, 20, 23, 1), 1));
      drain();
    endtask

    // Misses of a group whose fill is done come at a sweep of delays, with and without the
    // response output blocked; none may allocate a second entry for the group (P2, P4).
    static task case_p2_p4_one_entry_a_group();
      fresh_case("p2_p4_one_entry_a_group");
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      for (int delay = 0; delay < 16; delay++) begin
        int set = 8 + delay;
        bit [31:0] group = group_of(0, set, 24);
        u_arbiter.hold_response = delay % 2;
        void'(read(line_address(0, set, 24, 0)));
        while (!u_decomp.fill_done_cycle.exists(group))
          @(posedge clk);
        cycles(delay / 2);
        void'(read(line_address(0, set, 24, 1)));
        void'(read(line_address(0, set, 24, 2)));
        cycles(40);
        u_arbiter.hold_response = 0;
        drain();
        if (u_decomp.requests_of[group] != 1)
          fail($sformatf("p2: %0d decompression requests for resident group %h", u_decomp.requests_of[group], group));
      end
    endtask

    // A write hit to way 1 follows a write hit to way 0 of the same set that stalls for its data
    // macros behind installs into way 0; both dirty bits must survive (P3). Reads of way 0 of
    // that set meet the install beats too (P5).
    static task case_p3_p5_stalled_write_hits();
      bit [31:0] group_a = group_of(3, 4, 31);
      bit [31:0] group_b = group_of(3, 4, 32);
      int earlier;
      fresh_case("p3_p5_stalled_write_hits");
      u_decomp.in_order = 1;
      u_decomp.latency_min = 10;
      u_decomp.latency_max = 10;
      void'(read(line_address(3, 4, 31, 0)));
      void'(read(line_address(3, 4, 32, 0)));
      drain();
      u_decomp.hold = 1;
      earlier = u_decomp.requests_seen;
      for (int set = 10; set < 16; set++)
        void'(read(line_address(3, set, 31, 0)));
      wait_requests(earlier + 6);
      u_decomp.hold = 0;
      while (!u_decomp.fill_done_cycle.exists(group_of(3, 11, 31)))
        @(posedge clk);
      void'(write(line_address(3, 4, 31, 1), 1));
      void'(write(line_address(3, 4, 32, 1), 1));
      void'(read(line_address(3, 4, 31, 2)));
      void'(read(line_address(3, 4, 31, 1)));
      drain();
      for (int tag = 60; tag < 66; tag++)
        void'(read(line_address(3, 4, tag, 0)));
      drain();
      cycles(60);
      if (!u_comp.received_of.exists(group_a) || !u_comp.received_of.exists(group_b))
        fail("p3: a group written by a stalled write hit was evicted without a write-back");
      void'(read(line_address(3, 4, 31, 1)));
      void'(read(line_address(3, 4, 32, 1)));
      drain();
    endtask

    static task test_counterexamples();
      case_m1_write_allocates_read_attaches();
      case_m4_m9_commit_waits();
      case_m5_m6_write_at_offer();
      case_m8_hit_waits_for_response();
      case_p2_p4_one_entry_a_group();
      case_p3_p5_stalled_write_hits();
    endtask

    // random traffic

    static task test_random();
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] retries;
      logic [31:0] dropped;
      logic [31:0] writebacks;
      for (int phase = 0; phase < 6; phase++) begin
        noisy_offsets = 1;
        u_arbiter.gap_percent = $urandom_range(2) * 25;
        u_arbiter.beat_gap_percent = $urandom_range(1) * 20;
        u_arbiter.reuse_percent = $urandom_range(1) * 10;
        u_decomp.beat_gap_percent = $urandom_range(1) * 20;
        u_arbiter.ready_percent = 100 - $urandom_range(3) * 25;
        u_decomp.ready_percent = 100 - $urandom_range(2) * 30;
        u_decomp.gap_percent = $urandom_range(1) * 30;
        u_decomp.latency_min = 10;
        u_decomp.latency_max = 40;
        u_comp.ready_percent = 100 - $urandom_range(2) * 30;
        u_comp.delay_min = 1;
        u_comp.delay_max = 10 + $urandom_range(50);
        write_percent = 20 + $urandom_range(40);
        pool_tags = 4 + $urandom_range(8);
        note($sformatf("phase %0d: request gaps %0d%%, id reuse %0d%%, rsp_ready %0d%%, miss_ready %0d%%, fill gaps %0d%%, wb_ready %0d%%, writes %0d%%, %0d tags a set",
                       phase, u_arbiter.gap_percent, u_arbiter.reuse_percent, u_arbiter.ready_percent,
                       u_decomp.ready_percent, u_decomp.beat_gap_percent, u_comp.ready_percent, write_percent,
                       pool_tags));
        for (int i = 0; i < 400; i++) begin
          while (u_arbiter.queue.size() >= 12)
            @(posedge clk);
          if ($urandom_range(99) == 0) begin
            // miss burst beyond the merge table
            int slice = $urandom_range(3);
            int tag = 200 + $urandom_range(50);
            for (int set = 0; set <= MERGE_DEPTH; set++)
              void'(read(line_address(slice, set, tag, $urandom_range(3))));
          end
          else if ($urandom_range(299) == 0) begin
            u_arbiter.hold_response = 1;
            cycles(150);
            u_arbiter.hold_response = 0;
          end
          else
            void'(random_request());
        end
      end
      drain();
      cycles(100);
      csr_snapshot(hits, misses, retries, dropped, writebacks);
      note($sformatf("counters: hits %0d misses %0d retries %0d dropped %0d writebacks %0d",
                     hits, misses, retries, dropped, writebacks));
      if (hits + misses !== u_reference.accepted_count)
        fail($sformatf("HITS + MISSES = %0d for %0d requests", hits + misses, u_reference.accepted_count));
      if (dropped !== 0)
        fail($sformatf("DROPPED %0d without stale fills", dropped));
      if (writebacks !== u_comp.groups_received)
        fail($sformatf("WRITEBACKS %0d, the compression engine took %0d groups", writebacks, u_comp.groups_received));
    endtask

  endclass

  // run control

  string test_name;
  int seed = 1;
  realtime limit_ns = 400000;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("macro_fault=%d", macro_fault));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    bench::quiet_neighbours();
    bench::start_up();
    case (test_name)
      "workload": bench::test_workload();
      "bist": bench::test_bist();
      "bist_fault": bench::test_bist_fault();
      "bist_refused": bench::test_bist_refused();
      "reset_core": bench::test_reset_core();
      "reset_csr": bench::test_reset_csr();
      "reset_tap": bench::test_reset_tap();
      "csr": bench::test_csr();
      "directed": bench::test_directed();
      "random": bench::test_random();
      "counterexamples": bench::test_counterexamples();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  task automatic finish();
    note($sformatf("%0d requests answered, %0d decompressions, %0d write-backs, %0d cycles",
                   u_reference.answered_count, u_decomp.requests_seen, u_comp.groups_received, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdogs
  initial begin
    #(limit_ns);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

  longint last_progress = 0;
  always @(posedge clk) begin
    if ((rsp_valid && rsp_ready) || u_arbiter.busy_count == 0)
      last_progress <= cycle;
    else if (cycle - last_progress > 30000) begin
      fail("watchdog: no response for 30000 cycles with requests open");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
