// A dlc_top whose slices take the clock through eight buffers and whose input register takes it straight from the port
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


    wire clock_stage1;
    wire clock_stage2;
    wire clock_stage3;
    wire clock_stage4;
    wire clock_stage5;
    wire clock_stage6;
    wire clock_stage7;
    wire clock_stage8;

    BUFx2_ASAP7_75t_R clock_delay1 (.A(clk), .Y(clock_stage1));
    BUFx2_ASAP7_75t_R clock_delay2 (.A(clock_stage1), .Y(clock_stage2));
    BUFx2_ASAP7_75t_R clock_delay3 (.A(clock_stage2), .Y(clock_stage3));
    BUFx2_ASAP7_75t_R clock_delay4 (.A(clock_stage3), .Y(clock_stage4));
    BUFx2_ASAP7_75t_R clock_delay5 (.A(clock_stage4), .Y(clock_stage5));
    BUFx2_ASAP7_75t_R clock_delay6 (.A(clock_stage5), .Y(clock_stage6));
    BUFx2_ASAP7_75t_R clock_delay7 (.A(clock_stage6), .Y(clock_stage7));
    BUFx2_ASAP7_75t_R clock_delay8 (.A(clock_stage7), .Y(clock_stage8));
    DFFHQNx1_ASAP7_75t_R port_flop (.QN(), .D(req_valid), .CLK(clk));

    dlc_slice u_slice0 (.clk(clock_stage8));
    dlc_slice u_slice1 (.clk(clock_stage8));
    dlc_slice u_slice2 (.clk(clock_stage8));
    dlc_slice u_slice3 (.clk(clock_stage8));

endmodule
