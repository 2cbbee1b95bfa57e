// Ports of a small top for the abstract read-back's bad case
module dlc_top (req_valid, req_ready, req_addr, clk, rst_n);
  input req_valid;
  output req_ready;
  input [3:0] req_addr;
  input clk;
  input rst_n;
endmodule
