// Data macro wrapper with BIST
module dlc_data_ram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_active,
    input  wire         bist_read,
    input  wire         bist_write,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_start,
    input  wire         bist_check,
    input  wire         bist_expect,
    input  wire [7:0]   bist_expect_addr,
    output wire         bist_fail,
    output wire [7:0]   bist_fail_addr
);

    wire         macro_ce;
    wire         macro_we;
    wire [7:0]   macro_addr;
    wire [127:0] macro_wdata;

    // BIST input mux
    assign macro_ce = bist_active ? (bist_read | bist_write) : ce;
    assign macro_we = bist_active ? bist_write : we;
    assign macro_addr = bist_active ? bist_addr : addr;
    assign macro_wdata = bist_active ? {128{bist_data}} : wdata;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    dlc_bist_analyzer #(
        .WIDTH      (128),
        .ADDR_WIDTH (8)
    ) u_analyzer (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (bist_start),
        .check           (bist_check),
        .expect_bit      (bist_expect),
        .expect_addr     (bist_expect_addr),
        .read_data       (rdata),
        .fail            (bist_fail),
        .first_fail_addr (bist_fail_addr)
    );

endmodule
