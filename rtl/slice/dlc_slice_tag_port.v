// Tag macro port. The macros alternate between a lookup cycle, in which only a lookup reads, and a
// maintenance cycle for one tag write or one install tag read. A write is loaded into the
// forwarding register in the lookup cycle ahead and drives the macros in its maintenance cycle, and
// the register keeps the row afterwards with fwd_recent marking it as the last cycle's write. The
// reset walk writes in every cycle, because nothing else uses the macros then.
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
    output reg         fwd_recent,
    output reg  [1:0]  fwd_macro,
    output reg  [4:0]  fwd_set,
    output reg  [53:0] fwd_pair
);

    // Lookup and maintenance cycles
    reg        maintenance;
    reg        write_now;
    wire       read_now;
    wire [4:0] read_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            maintenance <= 1'b0;
        end else begin
            maintenance <= ~maintenance;
        end
    end

    // Writes, dirty bit first
    assign inst_wr_grant = inst_wr_req & ~maintenance & ~dirty_req & ~walk_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_now <= 1'b0;
            fwd_recent <= 1'b0;
        end else begin
            write_now <= walk_active | dirty_req | inst_wr_grant;
            fwd_recent <= write_now;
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
        end else if (inst_wr_grant) begin
            fwd_macro <= {inst_wr_macro, ~inst_wr_macro};
            fwd_set <= inst_wr_set;
            fwd_pair <= inst_wr_pair;
        end
    end

    // Reads
    assign inst_rd_grant = inst_rd_req & maintenance & ~write_now & ~walk_active;
    assign lk_rd_grant = lk_rd_req & ~maintenance & ~write_now & ~walk_active;

    assign read_now = inst_rd_grant | lk_rd_grant;
    assign read_set = maintenance ? inst_rd_set : lk_rd_set;

    // Macro pins
    assign tag_ce = write_now ? fwd_macro : {2{read_now}};
    assign tag_we = write_now;
    assign tag_addr = {2'b00, write_now ? fwd_set : read_set};
    assign tag_wdata = fwd_pair;

endmodule
