// Tag reset walk
module dlc_slice_walk (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bist_run_q,
    input  wire       bist_end,
    output reg        walk_active,
    output reg  [4:0] walk_set,
    output wire       slice_ready
);

    // A run that starts mid-walk aborts it, and the walk restarts when the run ends.
    always @(posedge clk) begin
        if (!rst_n) begin
            walk_active <= 1'b1;
            walk_set <= 5'd0;
        end else if (bist_run_q) begin
            walk_active <= 1'b0;
            walk_set <= 5'd0;
        end else if (bist_end) begin
            walk_active <= 1'b1;
            walk_set <= 5'd0;
        end else if (walk_active) begin
            walk_set <= walk_set + 5'd1;
            if (walk_set == 5'd31) begin
                walk_active <= 1'b0;
            end
        end
    end

    assign slice_ready = ~walk_active & ~bist_run_q & ~bist_end;

endmodule
