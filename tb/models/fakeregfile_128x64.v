// Behavioral model of the two-port 128x64 macro fakeregfile_128x64

module fakeregfile_128x64 (
    input              wclk,
    input              wen_in,
    input      [6:0]   waddr_in,
    input      [63:0]  wdata_in,
    input      [63:0]  wmask_in,
    input              rclk,
    input              ren_in,
    input      [6:0]   raddr_in,
    output reg [63:0]  rdata_out
);

    reg [63:0] memory [0:127];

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
        end
    end

endmodule
