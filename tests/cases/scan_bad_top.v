// A dlc_top of sixteen short chains, two scan flops and a lockup latch each, named as the layout's netlist
// names them. Chain 5 passes an inverter between its flops and chain 9 has a third flop.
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

    // chain 0
    wire chain0_first_qn;
    wire chain0_second_si;
    wire chain0_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[0].first  (.QN(chain0_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
    assign chain0_second_si = chain0_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[0].second  (.QN(chain0_last_qn), .D(1'b0), .SE(scan_en), .SI(chain0_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[0].lockup  (.Q(scan_out[0]), .D(chain0_last_qn), .CLK(clk));

    // chain 1
    wire chain1_first_qn;
    wire chain1_second_si;
    wire chain1_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[1].first  (.QN(chain1_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
    assign chain1_second_si = chain1_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[1].second  (.QN(chain1_last_qn), .D(1'b0), .SE(scan_en), .SI(chain1_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[1].lockup  (.Q(scan_out[1]), .D(chain1_last_qn), .CLK(clk));

    // chain 2
    wire chain2_first_qn;
    wire chain2_second_si;
    wire chain2_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[2].first  (.QN(chain2_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
    assign chain2_second_si = chain2_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[2].second  (.QN(chain2_last_qn), .D(1'b0), .SE(scan_en), .SI(chain2_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[2].lockup  (.Q(scan_out[2]), .D(chain2_last_qn), .CLK(clk));

    // chain 3
    wire chain3_first_qn;
    wire chain3_second_si;
    wire chain3_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[3].first  (.QN(chain3_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
    assign chain3_second_si = chain3_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[3].second  (.QN(chain3_last_qn), .D(1'b0), .SE(scan_en), .SI(chain3_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[3].lockup  (.Q(scan_out[3]), .D(chain3_last_qn), .CLK(clk));

    // chain 4
    wire chain4_first_qn;
    wire chain4_second_si;
    wire chain4_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[4].first  (.QN(chain4_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .CLK(clk));
    assign chain4_second_si = chain4_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[4].second  (.QN(chain4_last_qn), .D(1'b0), .SE(scan_en), .SI(chain4_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[4].lockup  (.Q(scan_out[4]), .D(chain4_last_qn), .CLK(clk));

    // chain 5
    wire chain5_first_qn;
    wire chain5_second_si;
    wire chain5_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[5].first  (.QN(chain5_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .CLK(clk));
    INVx1_ASAP7_75t_R \g_chain[5].inverter  (.A(chain5_first_qn), .Y(chain5_second_si));
    SDFHx1_ASAP7_75t_R \g_chain[5].second  (.QN(chain5_last_qn), .D(1'b0), .SE(scan_en), .SI(chain5_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[5].lockup  (.Q(scan_out[5]), .D(chain5_last_qn), .CLK(clk));

    // chain 6
    wire chain6_first_qn;
    wire chain6_second_si;
    wire chain6_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[6].first  (.QN(chain6_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .CLK(clk));
    assign chain6_second_si = chain6_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[6].second  (.QN(chain6_last_qn), .D(1'b0), .SE(scan_en), .SI(chain6_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[6].lockup  (.Q(scan_out[6]), .D(chain6_last_qn), .CLK(clk));

    // chain 7
    wire chain7_first_qn;
    wire chain7_second_si;
    wire chain7_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[7].first  (.QN(chain7_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .CLK(clk));
    assign chain7_second_si = chain7_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[7].second  (.QN(chain7_last_qn), .D(1'b0), .SE(scan_en), .SI(chain7_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[7].lockup  (.Q(scan_out[7]), .D(chain7_last_qn), .CLK(clk));

    // chain 8
    wire chain8_first_qn;
    wire chain8_second_si;
    wire chain8_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[8].first  (.QN(chain8_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .CLK(clk));
    assign chain8_second_si = chain8_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[8].second  (.QN(chain8_last_qn), .D(1'b0), .SE(scan_en), .SI(chain8_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[8].lockup  (.Q(scan_out[8]), .D(chain8_last_qn), .CLK(clk));

    // chain 9
    wire chain9_first_qn;
    wire chain9_second_si;
    wire chain9_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[9].first  (.QN(chain9_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .CLK(clk));
    assign chain9_second_si = chain9_first_qn;
    wire chain9_second_qn;
    SDFHx1_ASAP7_75t_R \g_chain[9].second  (.QN(chain9_second_qn), .D(1'b0), .SE(scan_en), .SI(chain9_second_si), .CLK(clk));
    SDFHx1_ASAP7_75t_R \g_chain[9].third  (.QN(chain9_last_qn), .D(1'b0), .SE(scan_en), .SI(chain9_second_qn), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[9].lockup  (.Q(scan_out[9]), .D(chain9_last_qn), .CLK(clk));

    // chain 10
    wire chain10_first_qn;
    wire chain10_second_si;
    wire chain10_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[10].first  (.QN(chain10_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .CLK(clk));
    assign chain10_second_si = chain10_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[10].second  (.QN(chain10_last_qn), .D(1'b0), .SE(scan_en), .SI(chain10_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[10].lockup  (.Q(scan_out[10]), .D(chain10_last_qn), .CLK(clk));

    // chain 11
    wire chain11_first_qn;
    wire chain11_second_si;
    wire chain11_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[11].first  (.QN(chain11_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .CLK(clk));
    assign chain11_second_si = chain11_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[11].second  (.QN(chain11_last_qn), .D(1'b0), .SE(scan_en), .SI(chain11_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[11].lockup  (.Q(scan_out[11]), .D(chain11_last_qn), .CLK(clk));

    // chain 12
    wire chain12_first_qn;
    wire chain12_second_si;
    wire chain12_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[12].first  (.QN(chain12_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .CLK(clk));
    assign chain12_second_si = chain12_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[12].second  (.QN(chain12_last_qn), .D(1'b0), .SE(scan_en), .SI(chain12_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[12].lockup  (.Q(scan_out[12]), .D(chain12_last_qn), .CLK(clk));

    // chain 13
    wire chain13_first_qn;
    wire chain13_second_si;
    wire chain13_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[13].first  (.QN(chain13_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .CLK(clk));
    assign chain13_second_si = chain13_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[13].second  (.QN(chain13_last_qn), .D(1'b0), .SE(scan_en), .SI(chain13_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[13].lockup  (.Q(scan_out[13]), .D(chain13_last_qn), .CLK(clk));

    // chain 14
    wire chain14_first_qn;
    wire chain14_second_si;
    wire chain14_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[14].first  (.QN(chain14_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .CLK(clk));
    assign chain14_second_si = chain14_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[14].second  (.QN(chain14_last_qn), .D(1'b0), .SE(scan_en), .SI(chain14_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[14].lockup  (.Q(scan_out[14]), .D(chain14_last_qn), .CLK(clk));

    // chain 15
    wire chain15_first_qn;
    wire chain15_second_si;
    wire chain15_last_qn;
    SDFHx1_ASAP7_75t_R \g_chain[15].first  (.QN(chain15_first_qn), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .CLK(clk));
    assign chain15_second_si = chain15_first_qn;
    SDFHx1_ASAP7_75t_R \g_chain[15].second  (.QN(chain15_last_qn), .D(1'b0), .SE(scan_en), .SI(chain15_second_si), .CLK(clk));
    DLLx1_ASAP7_75t_R \g_chain[15].lockup  (.Q(scan_out[15]), .D(chain15_last_qn), .CLK(clk));

endmodule
