// Reset synchronizer

module dlc_reset_sync (
    input  clk,
    input  rst_in_n,
    output rst_out_n
);

    // We resample the reset level because the kit's scan flops have no asynchronous clear. Both
    // edges come out two cycles late, and every user takes the output as a synchronous reset.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= rst_in_n;
        sync_stage2 <= sync_stage1;
    end

    assign rst_out_n = sync_stage2;

endmodule
