// Data macro scheduler
module dlc_slice_data_sched (
    input  wire          clk,
    input  wire          op_valid,
    input  wire          op_write,
    input  wire          op_beat,
    input  wire [1:0]    op_way,
    input  wire [7:0]    op_row,
    input  wire [255:0]  wd0_data,
    input  wire [255:0]  wd1_data,
    input  wire          inst_rd_valid,
    input  wire [1:0]    inst_rd_way,
    input  wire [7:0]    inst_rd_row,
    input  wire          inst_wr_valid,
    input  wire [1:0]    inst_wr_way,
    input  wire [7:0]    inst_wr_row,
    input  wire [255:0]  ins_data,
    input  wire [1023:0] ram_rdata,
    output wire [3:0]    ram_ce,
    output wire [3:0]    ram_we,
    output wire [31:0]   ram_addr,
    output wire [1023:0] ram_wdata,
    output wire [255:0]  lk_read_data,
    output wire [255:0]  evict_read_data
);

    // The lookup stage and an install never drive one way in the same cycle, because an install
    // reserves its victim way first.
    reg  [1:0]   lk_read_way;
    reg  [1:0]   evict_read_way;
    wire [255:0] lk_wdata;
    genvar       way;

    assign lk_wdata = op_beat ? wd1_data : wd0_data;

    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            wire install_write = inst_wr_valid & (inst_wr_way == way);
            wire install_read = inst_rd_valid & (inst_rd_way == way);
            wire lookup_op = op_valid & (op_way == way);

            assign ram_ce[way] = install_write | install_read | lookup_op;
            assign ram_we[way] = install_write | (lookup_op & op_write);
            assign ram_addr[8*way +: 8] = install_write ? inst_wr_row : (install_read ? inst_rd_row : op_row);
            assign ram_wdata[256*way +: 256] = install_write ? ins_data : lk_wdata;
        end
    endgenerate

    // Way of the read data
    always @(posedge clk) begin
        if (op_valid & ~op_write) begin
            lk_read_way <= op_way;
        end
        if (inst_rd_valid) begin
            evict_read_way <= inst_rd_way;
        end
    end

    assign lk_read_data = ram_rdata[256*lk_read_way +: 256];
    assign evict_read_data = ram_rdata[256*evict_read_way +: 256];

endmodule
