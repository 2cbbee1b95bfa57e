`timescale 1ns/1ps
// port rules of dlc_top
module dlc_port_checker
  import dlc_tb_pkg::*;
(
  input clk,
  input csr_clk,
  input rst_n,
  input csr_rst_n,
  input armed,
  input bist_window,

  input req_ready,
  input rsp_valid,
  input rsp_ready,
  input [7:0] rsp_id,
  input rsp_write,
  input rsp_last,
  input [255:0] rsp_data,
  input fill_ready,
  input miss_valid,
  input miss_ready,
  input [31:0] miss_addr,
  input [4:0] miss_id,
  input wb_valid,
  input wb_ready,
  input [31:0] wb_addr,
  input [255:0] wb_data,
  input wb_last,
  input csr_req,
  input csr_ack,
  input [31:0] csr_rdata
);

  // Edges that a reset takes through its two-stage synchronizer and the first register it
  // clears; the ports are judged from the edge after.
  localparam int CORE_LAG = 3;
  localparam int CSR_LAG = 4;

  // cycles from reset to walk end
  localparam int WALK_LIMIT = 48;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit ready_since_reset = 0;

  // output beats held while stalled
  bit rsp_stalled = 0;
  bit miss_stalled = 0;
  bit wb_stalled = 0;
  logic [265:0] rsp_held;
  logic [36:0] miss_held;
  logic [288:0] wb_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= CORE_LAG) begin
        if (req_ready !== 1'b0)
          fail("req_ready is not low while the core is in reset");
        if (fill_ready !== 1'b0)
          fail("fill_ready is not low while the core is in reset");
        if (rsp_valid !== 1'b0)
          fail("rsp_valid is not low while the core is in reset");
        if (miss_valid !== 1'b0)
          fail("miss_valid is not low while the core is in reset");
        if (wb_valid !== 1'b0)
          fail("wb_valid is not low while the core is in reset");
      end
      core_low_edges++;
      core_high_edges = 0;
      ready_since_reset = 0;
      rsp_stalled = 0;
      miss_stalled = 0;
      wb_stalled = 0;
    end
    else begin
      core_low_edges = 0;
      core_high_edges++;
      if (armed) begin

        // unknown controls
        if ($isunknown({req_ready, rsp_valid, fill_ready, miss_valid, wb_valid}))
          fail($sformatf("unknown control output: req_ready %b rsp_valid %b fill_ready %b miss_valid %b wb_valid %b",
                         req_ready, rsp_valid, fill_ready, miss_valid, wb_valid));
        if (rsp_valid === 1'b1 && $isunknown({rsp_id, rsp_write, rsp_last}))
          fail("unknown response id or flags");
        if (miss_valid === 1'b1 && $isunknown({miss_addr, miss_id}))
          fail("unknown decompression request");
        if (wb_valid === 1'b1 && $isunknown({wb_addr, wb_last}))
          fail("unknown write-back address or wb_last");

        // ready after walk, fill_ready outside BIST
        if (req_ready === 1'b1)
          ready_since_reset = 1;
        if (core_high_edges == WALK_LIMIT + 1 && !bist_window && (!ready_since_reset || fill_ready !== 1'b1))
          fail($sformatf("req_ready has not risen, fill_ready %b, %0d cycles after a core reset", fill_ready, WALK_LIMIT));
        if (core_high_edges > WALK_LIMIT + 1 && !bist_window && fill_ready !== 1'b1)
          fail("fill_ready low outside reset, tag walk and BIST");

        // held while stalled
        if (rsp_stalled && (rsp_valid !== 1'b1 || {rsp_id, rsp_write, rsp_last, rsp_data} !== rsp_held))
          fail("response beat changed or withdrawn while stalled");
        if (miss_stalled && (miss_valid !== 1'b1 || {miss_addr, miss_id} !== miss_held))
          fail("decompression request changed or withdrawn while stalled");
        if (wb_stalled && (wb_valid !== 1'b1 || {wb_addr, wb_last, wb_data} !== wb_held))
          fail("write-back beat changed or withdrawn while stalled");
      end
      rsp_stalled = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      rsp_held = {rsp_id, rsp_write, rsp_last, rsp_data};
      miss_stalled = miss_valid === 1'b1 && miss_ready !== 1'b1;
      miss_held = {miss_addr, miss_id};
      wb_stalled = wb_valid === 1'b1 && wb_ready !== 1'b1;
      wb_held = {wb_addr, wb_last, wb_data};
    end
  end

  // register port
  int csr_low_edges = 0;
  int core_low_csr_edges = 0;
  logic ack_before = 0;
  logic req_before = 0;

  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      if (csr_low_edges >= CSR_LAG && csr_ack !== 1'b0)
        fail("csr_ack is not low while the register port is in reset");
      csr_low_edges++;
    end
    else
      csr_low_edges = 0;

    if (!rst_n) begin
      if (core_low_csr_edges >= CSR_LAG && csr_ack === 1'b1 && ack_before !== 1'b1)
        fail("csr_ack rose while the core is in reset");
      core_low_csr_edges++;
    end
    else
      core_low_csr_edges = 0;

    if (armed && csr_rst_n && csr_low_edges == 0) begin
      if ($isunknown(csr_ack))
        fail("csr_ack unknown");
      if (csr_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1)
        fail("csr_ack rose without a request");
      if (csr_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1)
        fail("csr_ack fell while csr_req was still high");
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail("csr_rdata unknown while csr_ack is high");
    end
    ack_before = csr_ack;
    req_before = csr_req;
  end

endmodule
