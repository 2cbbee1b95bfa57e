// fakeram7_128x64 model

module fakeram7_128x64 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [6:0]   addr_in,
    input      [63:0]  wd_in,
    output reg [63:0]  rd_out
);

    reg [63:0] memory [0:127];

    // Two stuck cells for the BIST fault run, present only with +macro_fault=1 so that every
    // other run sees a good macro. The cell stuck at 1 lies above the one stuck at 0, so the
    // first failing row also tells which march element found its cell.
    localparam [6:0] STUCK_ONE_ROW  = 7'h33;
    localparam       STUCK_ONE_BIT  = 40;
    localparam [6:0] STUCK_ZERO_ROW = 7'h2C;
    localparam       STUCK_ZERO_BIT = 3;

    integer fault_plusarg;
    reg     fault_on;

    initial begin
        fault_on = 1'b0;
        if ($value$plusargs("macro_fault=%d", fault_plusarg))
            fault_on = fault_plusarg != 0;
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
                if (fault_on && addr_in == STUCK_ONE_ROW)
                    rd_out[STUCK_ONE_BIT] <= 1'b1;
                if (fault_on && addr_in == STUCK_ZERO_ROW)
                    rd_out[STUCK_ZERO_BIT] <= 1'b0;
            end
        end
    end

endmodule
