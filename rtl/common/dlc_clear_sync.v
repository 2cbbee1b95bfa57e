// Two-stage level synchronizer with asynchronous clear

module dlc_clear_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    wire [WIDTH-1:0] sync_stage1;

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            dlc_async_flop u_stage1 (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (d[i]),
                .q     (sync_stage1[i])
            );

            dlc_async_flop u_stage2 (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (sync_stage1[i]),
                .q     (q[i])
            );
        end
    endgenerate

endmodule
