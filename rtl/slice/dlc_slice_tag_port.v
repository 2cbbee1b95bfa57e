// Tag macro port: read arbitration and the tag write (forwarding) register
module dlc_slice_tag_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        walk_active,
    input  wire [4:0]  walk_set,
    input  wire        dirty_req,
    input  wire        dirty_macro,
    input  wire [4:0]  dirty_set,
    input  wire [53:0] dirty_pair,
    input  wire        inst_wr_req,
    input  wire        inst_wr_macro,
    input  wire [4:0]  inst_wr_set,
    input  wire [53:0] inst_wr_pair,
    output wire        inst_wr_grant,
    input  wire        inst_rd_req,
    input  wire [4:0]  inst_rd_set,
    output wire        inst_rd_grant,
    input  wire        lk_rd_req,
    input  wire [4:0]  lk_rd_set,
    output wire        lk_rd_grant,
    output wire [1:0]  tag_ce,
    output wire        tag_we,
    output wire [6:0]  tag_addr,
    output wire [53:0] tag_wdata,
    output reg         fwd_valid,
    output reg  [1:0]  fwd_macro,
    output reg  [4:0]  fwd_set,
    output reg  [53:0] fwd_pair
);

    // Every tag write goes through the forwarding register, which drives the
    // macros for one cycle. A row read before that write landed is merged
    // with it by its holder, so the register also serves as the forwarding
    // source. A write hit's dirty update has a fixed slot and never waits.
    wire       port_free;
    wire       read_now;
    wire [4:0] read_set;

    assign inst_wr_grant = inst_wr_req & ~dirty_req & ~walk_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            fwd_valid <= 1'b0;
        end else begin
            fwd_valid <= walk_active | dirty_req | inst_wr_req;
        end
    end

    always @(posedge clk) begin
        if (walk_active) begin
            fwd_macro <= 2'b11;
            fwd_set <= walk_set;
            fwd_pair <= 54'd0;
        end else if (dirty_req) begin
            fwd_macro <= {dirty_macro, ~dirty_macro};
            fwd_set <= dirty_set;
            fwd_pair <= dirty_pair;
        end else if (inst_wr_req) begin
            fwd_macro <= {inst_wr_macro, ~inst_wr_macro};
            fwd_set <= inst_wr_set;
            fwd_pair <= inst_wr_pair;
        end
    end

    // Reads take the cycles without a write, installs first
    assign port_free = ~fwd_valid & ~walk_active;
    assign inst_rd_grant = inst_rd_req & port_free;
    assign lk_rd_grant = lk_rd_req & port_free & ~inst_rd_req;

    assign read_now = inst_rd_grant | lk_rd_grant;
    assign read_set = inst_rd_grant ? inst_rd_set : lk_rd_set;

    // Macro pins; rows 32 to 127 are never used
    assign tag_ce = fwd_valid ? fwd_macro : {2{read_now}};
    assign tag_we = fwd_valid;
    assign tag_addr = {2'b00, fwd_valid ? fwd_set : read_set};
    assign tag_wdata = fwd_pair;

endmodule
