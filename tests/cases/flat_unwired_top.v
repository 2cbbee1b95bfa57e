// A dlc_top with one port register, whose clock net, output net and the slices' inner nets lack parasitics in part
module dlc_top (
    input          clk,
    input          rst_n,
    input          req_valid,
    output         req_ready,
    input          req_write,
    input  [39:0]  req_addr,
    input  [7:0]   req_id,
    input  [255:0] req_data,
    input  [31:0]  req_mask,
    output         rsp_valid,
    input          rsp_ready,
    output [7:0]   rsp_id,
    output         rsp_write,
    output         rsp_last,
    output [255:0] rsp_data,
    input          fill_valid,
    output         fill_ready,
    input  [4:0]   fill_id,
    input  [255:0] fill_data,
    input          fill_last,
    output         miss_valid,
    input          miss_ready,
    output [31:0]  miss_addr,
    output [4:0]   miss_id,
    output         wb_valid,
    input          wb_ready,
    output [31:0]  wb_addr,
    output [255:0] wb_data,
    output         wb_last,
    input          wb_done,
    input          csr_clk,
    input          csr_rst_n,
    input          csr_req,
    output         csr_ack,
    input          csr_write,
    input  [7:0]   csr_addr,
    input  [31:0]  csr_wdata,
    output [31:0]  csr_rdata,
    input          tck,
    input          trst_n,
    input          tap_tms,
    input          tap_tdi,
    output         tap_tdo,
    input          test_mode,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    wire valid_stage;
    wire valid_late;

    BUFx2_ASAP7_75t_R valid_buffer0 (.A(req_valid), .Y(valid_stage));
    BUFx2_ASAP7_75t_R valid_buffer1 (.A(valid_stage), .Y(valid_late));
    DFFHQNx1_ASAP7_75t_R port_flop (.QN(req_ready), .D(valid_late), .CLK(clk));
    BUFx2_ASAP7_75t_R ready_echo (.A(req_ready), .Y(rsp_valid));

    dlc_slice u_slice0 (.clk(clk));
    dlc_slice u_slice1 (.clk(clk));
    dlc_slice u_slice2 (.clk(clk));
    dlc_slice u_slice3 (.clk(clk));

endmodule
