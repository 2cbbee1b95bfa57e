// A dlc_slice with one register loop, every net of it wired
module dlc_slice (clk);
    input clk;

    wire launch_q;
    wire loop;
    wire capture_q;

    DFFHQNx1_ASAP7_75t_R launch (.QN(launch_q), .D(capture_q), .CLK(clk));
    INVx1_ASAP7_75t_R driver (.A(launch_q), .Y(loop));
    DFFHQNx1_ASAP7_75t_R capture (.QN(capture_q), .D(loop), .CLK(clk));
endmodule
