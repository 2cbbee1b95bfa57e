module ports_small (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;

  wire clk_root;
  wire a_buffered;
  wire b_inverted;
  wire first_d;
  wire first_q;
  wire second_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R input_a (.A(a), .Y(a_buffered));
  INVx1_ASAP7_75t_R input_b (.A(b), .Y(b_inverted));
  AND2x2_ASAP7_75t_R first_data (.A(a_buffered), .B(b_inverted), .Y(first_d));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_root), .D(first_d), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_root), .D(b_inverted), .QN(second_q));
  BUFx4_ASAP7_75t_R output_y (.A(first_q), .Y(y));
  INVx2_ASAP7_75t_R output_z (.A(second_q), .Y(z));
endmodule
