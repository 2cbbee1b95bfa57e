// Wrapping 32-bit event counter

module dlc_csr_counter #(
    parameter INCREMENT_WIDTH = 1
) (
    input                       clk,
    input                       rst_n,
    input [INCREMENT_WIDTH-1:0] increment,
    output reg [31:0]           count
);

    reg [INCREMENT_WIDTH-1:0] increment_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            increment_q <= {INCREMENT_WIDTH{1'b0}};
            count       <= 32'd0;
        end else begin
            increment_q <= increment;
            count       <= count + {{(32 - INCREMENT_WIDTH){1'b0}}, increment_q};
        end
    end

endmodule
