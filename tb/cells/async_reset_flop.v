// Two-state model of the kit's asynchronous-reset flip-flop

// The two-state simulator orders the kit's sequential primitive as logic, so a flop fed by another on the same
// clock took its new value. This model follows the cell's Liberty function with nonblocking assignments.
module DFFASRHQNx1_ASAP7_75t_R (
    output reg QN,
    input      D,
    input      RESETN,
    input      SETN,
    input      CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            QN <= 1'b1;
        end else if (!SETN) begin
            QN <= 1'b0;
        end else begin
            QN <= !D;
        end
    end

endmodule
