`timescale 1ns/1ps
// four-state reset check
module dlc_reset_tb;

  // clocks and resets
  logic clk = 0;
  logic csr_clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic csr_rst_n = 0;
  logic trst_n = 0;
  real reset_ns = 200.0;

  always #0.5 clk = ~clk;

  initial begin
    #0.25;
    forever #5.0 csr_clk = ~csr_clk;
  end

  initial begin
    #0.6;
    forever #10.0 tck = ~tck;
  end

  // inputs known and idle
  wire req_ready;
  wire rsp_valid;
  wire [7:0] rsp_id;
  wire rsp_write;
  wire rsp_last;
  wire [255:0] rsp_data;
  wire fill_ready;
  wire miss_valid;
  wire [31:0] miss_addr;
  wire [4:0] miss_id;
  wire wb_valid;
  wire [31:0] wb_addr;
  wire [255:0] wb_data;
  wire wb_last;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire tap_tdo;
  wire [15:0] scan_out;

  dlc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_write(1'b0),
    .req_addr(40'd0),
    .req_id(8'd0),
    .req_data(256'd0),
    .req_mask(32'd0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_id(rsp_id),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_id(5'd0),
    .fill_data(256'd0),
    .fill_last(1'b0),
    .miss_valid(miss_valid),
    .miss_ready(1'b1),
    .miss_addr(miss_addr),
    .miss_id(miss_id),
    .wb_valid(wb_valid),
    .wb_ready(1'b1),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_done(1'b0),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(1'b0),
    .csr_ack(csr_ack),
    .csr_write(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(csr_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // judged outputs
  wire [130:0] controls = {req_ready, rsp_valid, rsp_id, rsp_write, rsp_last, fill_ready, miss_valid, miss_addr,
                           miss_id, wb_valid, wb_addr, wb_last, csr_ack, csr_rdata, tap_tdo, scan_out};

  int unknown_cycles = 0;
  bit judging = 0;

  always @(posedge clk)
    if (judging && $isunknown(controls)) begin
      if (unknown_cycles == 0)
        $display("unknown control output at %0.1f ns: req_ready %b rsp_valid %b rsp_id %b rsp_write %b rsp_last %b fill_ready %b miss_valid %b miss_addr %h miss_id %b wb_valid %b wb_addr %h wb_last %b csr_ack %b csr_rdata %h tap_tdo %b scan_out %h",
                 $realtime, req_ready, rsp_valid, rsp_id, rsp_write, rsp_last, fill_ready, miss_valid, miss_addr,
                 miss_id, wb_valid, wb_addr, wb_last, csr_ack, csr_rdata, tap_tdo, scan_out);
      unknown_cycles++;
    end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    if (reset_ns > 0) begin
      #(reset_ns / 2);
      trst_n = 1;
      #(reset_ns / 4);
      csr_rst_n = 1;
      #(reset_ns / 4);
    end
    else begin
      trst_n = 1;
      csr_rst_n = 1;
    end
    rst_n = 1;

    // judging window
    judging = 1;
    #1000;
    judging = 0;
    if (unknown_cycles == 0)
      $display("RESET CHECK PASS");
    else begin
      $error("control outputs unknown in %0d cycles after reset", unknown_cycles);
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
