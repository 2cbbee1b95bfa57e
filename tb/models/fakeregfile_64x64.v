// fakeregfile_64x64 model

module fakeregfile_64x64 (
    input              wclk,
    input              wen_in,
    input      [5:0]   waddr_in,
    input      [63:0]  wdata_in,
    input      [63:0]  wmask_in,
    input              rclk,
    input              ren_in,
    input      [5:0]   raddr_in,
    output reg [63:0]  rdata_out
);

    reg [63:0] memory [0:63];

    // Two stuck cells for the BIST fault run, present only with +macro_fault=1 so that every
    // other run sees a good macro. The cell stuck at 1 lies above the one stuck at 0, so the
    // first failing row also tells which march element found its cell.
    localparam [5:0] STUCK_ONE_ROW  = 6'h17;
    localparam       STUCK_ONE_BIT  = 63;
    localparam [5:0] STUCK_ZERO_ROW = 6'h05;
    localparam       STUCK_ZERO_BIT = 30;

    integer fault_plusarg;
    reg     fault_on;

    initial begin
        fault_on = 1'b0;
        if ($value$plusargs("macro_fault=%d", fault_plusarg))
            fault_on = fault_plusarg != 0;
    end

    // Write port, one enable per bit
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
            if (fault_on && raddr_in == STUCK_ONE_ROW)
                rdata_out[STUCK_ONE_BIT] <= 1'b1;
            if (fault_on && raddr_in == STUCK_ZERO_ROW)
                rdata_out[STUCK_ZERO_BIT] <= 1'b0;
        end
    end

endmodule
