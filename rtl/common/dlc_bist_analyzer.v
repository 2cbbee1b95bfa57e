// BIST response analyzer for one macro

module dlc_bist_analyzer #(
    parameter WIDTH      = 128,
    parameter ADDR_WIDTH = 8
) (
    input                       clk,
    input                       rst_n,
    input                       start,
    input                       check,
    input                       expect_bit,
    input      [ADDR_WIDTH-1:0] expect_addr,
    input      [WIDTH-1:0]      read_data,
    output reg                  fail,
    output reg [ADDR_WIDTH-1:0] first_fail_addr
);

    localparam GROUPS = (WIDTH + 7) / 8;

    // Byte group mismatch
    wire [WIDTH-1:0]  difference = read_data ^ {WIDTH{expect_bit}};
    wire [GROUPS-1:0] group_mismatch;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            localparam LOW  = g * 8;
            localparam HIGH = (LOW + 7 < WIDTH) ? LOW + 7 : WIDTH - 1;
            assign group_mismatch[g] = |difference[HIGH:LOW];
        end
    endgenerate

    // Compare stage
    reg [GROUPS-1:0]     mismatch_stage;
    reg                  check_stage;
    reg [ADDR_WIDTH-1:0] addr_stage;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            mismatch_stage <= {GROUPS{1'b0}};
            check_stage    <= 1'b0;
            addr_stage     <= {ADDR_WIDTH{1'b0}};
        end else begin
            check_stage <= check;
            if (check) begin
                mismatch_stage <= group_mismatch;
                addr_stage     <= expect_addr;
            end
        end
    end

    // Result
    always @(posedge clk) begin
        if (!rst_n || start) begin
            fail            <= 1'b0;
            first_fail_addr <= {ADDR_WIDTH{1'b0}};
        end else if (check_stage && (|mismatch_stage) && !fail) begin
            fail            <= 1'b1;
            first_fail_addr <= addr_stage;
        end
    end

endmodule
