// Tag macro wrapper with BIST
module dlc_tag_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [53:0] wdata,
    output wire [53:0] rdata,
    input  wire        bist_active,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_start,
    input  wire        bist_check,
    input  wire        bist_expect,
    input  wire [7:0]  bist_expect_addr,
    output wire        bist_fail,
    output wire [7:0]  bist_fail_addr
);

    wire        macro_ce;
    wire        macro_we;
    wire [6:0]  macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_rdata;
    wire        bist_in_range;
    wire        check_in_range;

    // This macro has 128 of the controller's 256 rows and sits out the upper half.
    assign bist_in_range = ~bist_addr[7];
    assign check_in_range = bist_check & ~bist_expect_addr[7];

    // Way words in bits 53:0
    assign rdata = macro_rdata[53:0];

    // BIST input mux
    assign macro_ce = bist_active ? ((bist_read | bist_write) & bist_in_range) : ce;
    assign macro_we = bist_active ? bist_write : we;
    assign macro_addr = bist_active ? bist_addr[6:0] : addr;
    assign macro_wdata = bist_active ? {64{bist_data}} : {10'd0, wdata};

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    dlc_bist_analyzer #(
        .WIDTH      (64),
        .ADDR_WIDTH (8)
    ) u_analyzer (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (bist_start),
        .check           (check_in_range),
        .expect_bit      (bist_expect),
        .expect_addr     (bist_expect_addr),
        .read_data       (macro_rdata),
        .fail            (bist_fail),
        .first_fail_addr (bist_fail_addr)
    );

endmodule
