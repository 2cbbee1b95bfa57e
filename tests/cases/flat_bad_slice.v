// A dlc_slice with one register path through a net that its parasitics load with 20 pF
module dlc_slice (clk);
    input clk;

    wire launch_q;
    wire heavy;
    wire capture_q;

    DFFHQNx1_ASAP7_75t_R launch (.QN(launch_q), .D(capture_q), .CLK(clk));
    INVx1_ASAP7_75t_R driver (.A(launch_q), .Y(heavy));
    DFFHQNx1_ASAP7_75t_R capture (.QN(capture_q), .D(heavy), .CLK(clk));
endmodule
