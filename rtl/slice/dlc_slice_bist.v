// Slice BIST hookup
module dlc_slice_bist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bist_run,
    output reg        bist_run_q,
    output wire       bist_start,
    output wire       bist_end,
    output wire       bist_active,
    output wire [7:0] bist_addr,
    output wire       bist_write,
    output wire       bist_read,
    output wire       bist_data,
    output wire       bist_check,
    output wire       bist_expect,
    output wire [7:0] bist_expect_addr,
    output wire       bist_done
);

    reg bist_run_prev;

    // Run level capture
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_run_q <= 1'b0;
            bist_run_prev <= 1'b0;
        end else begin
            bist_run_q <= bist_run;
            bist_run_prev <= bist_run_q;
        end
    end

    assign bist_start = bist_run_q & ~bist_run_prev;
    assign bist_end = ~bist_run_q & bist_run_prev;

    dlc_bist_ctrl #(
        .ADDR_WIDTH (8)
    ) u_ctrl (
        .clk          (clk),
        .rst_n        (rst_n),
        .run          (bist_run_q),
        .active       (bist_active),
        .addr         (bist_addr),
        .write        (bist_write),
        .read         (bist_read),
        .data_bit     (bist_data),
        .expect_valid (bist_check),
        .expect_bit   (bist_expect),
        .expect_addr  (bist_expect_addr),
        .done         (bist_done)
    );

endmodule
