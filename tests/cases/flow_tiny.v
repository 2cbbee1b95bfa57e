// Small design for the layout flow's stop checks: two input registers, a sum register and two outputs
module flow_tiny (clk, in_a, in_b, out_y, out_z);
  input clk;
  input in_a;
  input in_b;
  output out_y;
  output out_z;
  wire a_q;
  wire b_q;
  wire sum;
  wire y_q;
  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(in_a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk), .D(in_b), .QN(b_q));
  XOR2xp5_ASAP7_75t_R sum_gate (.A(a_q), .B(b_q), .Y(sum));
  DFFHQNx1_ASAP7_75t_R y_reg (.CLK(clk), .D(sum), .QN(y_q));
  BUFx2_ASAP7_75t_R y_buffer (.A(y_q), .Y(out_y));
  BUFx2_ASAP7_75t_R z_buffer (.A(sum), .Y(out_z));
endmodule
