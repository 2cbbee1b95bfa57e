// A dlc_top of sixteen short chains, two scan flops and a lockup latch each, in which chain 5 passes an
// inverter and chain 9 has a third flop that its definition does not list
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

    genvar chain;
    generate
        for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
            wire first_q;
            wire second_d;
            wire second_q;
            wire last_q;

            SDFHx1_ASAP7_75t_R first (.QN(first_q), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .CLK(clk));
            if (chain == 5) begin : g_inverted
                INVx1_ASAP7_75t_R inverter (.A(first_q), .Y(second_d));
            end else begin : g_plain
                assign second_d = first_q;
            end
            SDFHx1_ASAP7_75t_R second (.QN(second_q), .D(1'b0), .SE(scan_en), .SI(second_d), .CLK(clk));
            if (chain == 9) begin : g_longer
                SDFHx1_ASAP7_75t_R third (.QN(last_q), .D(1'b0), .SE(scan_en), .SI(second_q), .CLK(clk));
            end else begin : g_two
                assign last_q = second_q;
            end
            DLLx1_ASAP7_75t_R lockup (.Q(scan_out[chain]), .D(last_q), .CLK(clk));
        end
    endgenerate

endmodule
