// Write-back macro wrapper with BIST
module dlc_wb_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write_enable,
    input  wire [5:0]  write_row,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [5:0]  read_row,
    output wire [63:0] read_data,
    input  wire        bist_active,
    input  wire [6:0]  bist_addr,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire        bist_data_bit,
    input  wire        bist_start,
    input  wire        bist_expect_valid,
    input  wire        bist_expect_bit,
    input  wire [6:0]  bist_expect_addr,
    output wire [8:0]  bist_result
);

    wire        bist_in_range;
    wire        macro_write_enable;
    wire [5:0]  macro_write_row;
    wire [63:0] macro_write_data;
    wire        macro_read_enable;
    wire [5:0]  macro_read_row;
    wire        fail;
    wire [5:0]  first_fail_addr;

    // This macro has 64 of the controller's 128 rows and sits out the upper half.
    assign bist_in_range = ~bist_addr[6];

    // BIST input mux
    assign macro_write_enable = bist_active ? (bist_write & bist_in_range) : write_enable;
    assign macro_write_row = bist_active ? bist_addr[5:0] : write_row;
    assign macro_write_data = bist_active ? {64{bist_data_bit}} : write_data;
    assign macro_read_enable = bist_active ? (bist_read & bist_in_range) : read_enable;
    assign macro_read_row = bist_active ? bist_addr[5:0] : read_row;

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_row),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_row),
        .rdata_out (read_data)
    );

    dlc_bist_analyzer #(
        .WIDTH      (64),
        .ADDR_WIDTH (6)
    ) u_analyzer (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (bist_start),
        .check           (bist_expect_valid & ~bist_expect_addr[6]),
        .expect_bit      (bist_expect_bit),
        .expect_addr     (bist_expect_addr[5:0]),
        .read_data       (read_data),
        .fail            (fail),
        .first_fail_addr (first_fail_addr)
    );

    assign bist_result = {fail, 2'b00, first_fail_addr};

endmodule
