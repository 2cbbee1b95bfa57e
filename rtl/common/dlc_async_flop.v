// Flop with asynchronous clear on the kit cell, kept off the scan chains

module dlc_async_flop (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    wire q_n;

    // The cell has only an inverted output, so the set input is tied off and
    // the true output is rebuilt here.
    DFFASRHQNx1_ASAP7_75t_R u_cell (
        .QN     (q_n),
        .D      (d),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    assign q = ~q_n;

endmodule
