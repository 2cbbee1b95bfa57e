// Reset synchronizer for a synchronous reset

module dlc_reset_sync (
    input  clk,
    input  rst_in_n,
    output rst_out_n
);

    // The kit's scan flops have no asynchronous clear, so the reset level is
    // simply resampled. The output follows the input two edges later, in both
    // directions, and every user treats it as a synchronous reset.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= rst_in_n;
        sync_stage2 <= sync_stage1;
    end

    assign rst_out_n = sync_stage2;

endmodule
