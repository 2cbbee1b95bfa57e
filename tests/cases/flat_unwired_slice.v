// A dlc_slice whose inverter output has no parasitics, beside an inverter whose output is left open
module dlc_slice (clk);
    input clk;

    wire launch_q;
    wire unwired;
    wire capture_q;

    DFFHQNx1_ASAP7_75t_R launch (.QN(launch_q), .D(capture_q), .CLK(clk));
    INVx1_ASAP7_75t_R driver (.A(launch_q), .Y(unwired));
    DFFHQNx1_ASAP7_75t_R capture (.QN(capture_q), .D(unwired), .CLK(clk));
    INVx1_ASAP7_75t_R open_driver (.A(launch_q), .Y());
endmodule
