// Kit flop with asynchronous clear

module dlc_async_flop (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    wire q_n;

    // Tie SETN high and invert QN, because the cell has no true output.
    DFFASRHQNx1_ASAP7_75t_R u_cell (
        .QN     (q_n),
        .D      (d),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    assign q = ~q_n;

endmodule
