`timescale 1ns/1ps
// register port requester
module dlc_csr_driver
  import dlc_tb_pkg::*;
(
  input csr_clk,
  input csr_rst_n,
  input rst_n,
  output reg csr_req,
  input csr_ack,
  output reg csr_write,
  output reg [7:0] csr_addr,
  output reg [31:0] csr_wdata,
  input [31:0] csr_rdata
);

  int timeout_cycles = 400;

  // acknowledge time limits
  localparam int ACK_LIMIT = 8;
  localparam int FIRST_ACK_LIMIT = 16;

  // The first access after either reset ends waits for the CONFIG reload into the core.
  bit reload_pending = 1;
  always @(posedge csr_clk)
    if (!csr_rst_n || !rst_n)
      reload_pending <= 1;

  // Accesses are queued to one process, which keeps the compiled bench small. The process
  // polls its queue on the clock, because a push from a class method wakes no waiting process.
  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
  } access_t;

  access_t queue[$];
  int issued = 0;
  int completed = 0;
  logic [31:0] result_data;
  bit result_ok;
  bit result_aborted;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
  end

  initial forever begin
    access_t next;
    int waited;
    bit in_reset;
    @(posedge csr_clk);
    if (queue.size() == 0)
      continue;
    next = queue.pop_front();
    result_ok = 1;
    result_aborted = 0;
    result_data = 0;
    csr_write <= next.write;
    csr_addr <= next.addr;
    csr_wdata <= next.wdata;
    csr_req <= 1;
    waited = 0;
    in_reset = !rst_n;
    do begin
      @(posedge csr_clk);
      waited++;
      in_reset |= !rst_n;
    end while (csr_ack !== 1'b1 && waited < timeout_cycles && csr_rst_n);
    if (csr_rst_n && !in_reset && waited > (reload_pending ? FIRST_ACK_LIMIT : ACK_LIMIT))
      fail($sformatf("csr_ack rose %0d csr_clk cycles after csr_req", waited));
    if (csr_rst_n && !in_reset && csr_ack === 1'b1)
      reload_pending <= 0;

    // register port reset aborts the access
    if (!csr_rst_n) begin
      result_aborted = 1;
      result_ok = 0;
      csr_req <= 0;
    end
    else if (csr_ack !== 1'b1) begin
      result_ok = 0;
      csr_req <= 0;
    end
    else begin
      result_data = csr_rdata;
      csr_req <= 0;
      waited = 0;
      in_reset = !rst_n;
      do begin
        @(posedge csr_clk);
        waited++;
        in_reset |= !rst_n;
      end while (csr_ack !== 1'b0 && waited < timeout_cycles && csr_rst_n);
      if (csr_rst_n && !in_reset && waited > ACK_LIMIT)
        fail($sformatf("csr_ack fell %0d csr_clk cycles after csr_req", waited));
      if (!csr_rst_n)
        result_aborted = 1;
      else if (csr_ack !== 1'b0)
        result_ok = 0;
    end
    completed++;
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    access_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    ticket = issued;
    issued++;
    queue.push_back(request);
    wait (completed > ticket);
    rdata = result_data;
    ok = result_ok;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    bit ok;
    access(0, addr, 0, rdata, ok);
    if (!ok && !result_aborted)
      fail($sformatf("register read of %h got no acknowledge", addr));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit ok;
    access(1, addr, wdata, unused, ok);
    if (!ok && !result_aborted)
      fail($sformatf("register write of %h got no acknowledge", addr));
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== value)
      fail($sformatf("register %s (%h): expected %h, read %h", name, addr, value, rdata));
  endtask

endmodule
