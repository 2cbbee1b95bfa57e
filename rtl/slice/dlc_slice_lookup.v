// Lookup pipeline. A lookup leaves the input register when its tag read is granted on a lookup
// cycle, compares the four ways in the next cycle, and enters the lookup stage with its hit way
// registered. A hit runs two data macro cycles, or four for a masked write. A miss sends its record
// up and waits for the answer, and a retried request parks in the lookup stage until an install or
// a timeout.
module dlc_slice_lookup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         slice_ready,
    input  wire         ir_valid,
    input  wire         ir_write,
    input  wire [7:0]   ir_id,
    input  wire [24:0]  ir_tag,
    input  wire [4:0]   ir_set,
    input  wire [1:0]   ir_line,
    output wire         ir_issue,
    output wire         rd_req,
    output wire [4:0]   rd_set,
    input  wire         rd_grant,
    input  wire [53:0]  tag_rdata0,
    input  wire [53:0]  tag_rdata1,
    input  wire         fwd_recent,
    input  wire [1:0]   fwd_macro,
    input  wire [4:0]   fwd_set,
    input  wire [53:0]  fwd_pair,
    output wire         dirty_req,
    output wire         dirty_macro,
    output wire [53:0]  dirty_pair,
    input  wire [2:0]   slot_active,
    input  wire [14:0]  slot_sets,
    input  wire         install_written,
    input  wire [3:0]   way_busy,
    output reg          s2_valid,
    output reg  [4:0]   s2_set,
    output wire         lk_hold,
    output reg  [4:0]   lk_set,
    output reg  [1:0]   lk_way,
    output wire         lk_sequence,
    input  wire         wd0_full,
    input  wire         wd1_valid,
    input  wire         wd1_full,
    output wire         wd0_load,
    output wire         release1,
    output wire         merge_valid,
    output wire         merge_beat,
    input  wire [2:0]   rsp_free,
    output wire [1:0]   rsp_reserve,
    output wire         pend_valid,
    output wire         pend_write,
    output wire         pend_last,
    output reg  [7:0]   lk_id,
    output wire         op_valid,
    output wire         op_write,
    output wire         op_beat,
    output wire [7:0]   op_row,
    output wire         miss_req,
    output wire         write_merged,
    output reg          lk_write,
    output reg  [24:0]  lk_tag,
    output reg  [1:0]   lk_line,
    input  wire         miss_loaded,
    input  wire         ans_valid,
    input  wire         ans_retry,
    input  wire [7:0]   cfg_retry_wait,
    output wire         hit_update
);

    localparam [2:0] LK_IDLE  = 3'd0;
    localparam [2:0] LK_HIT   = 3'd1;
    localparam [2:0] LK_OPS   = 3'd2;
    localparam [2:0] LK_MISS  = 3'd3;
    localparam [2:0] LK_ANS   = 3'd4;
    localparam [2:0] LK_PARK  = 3'd5;
    localparam [2:0] LK_RERUN = 3'd6;

    reg  [2:0]   lk_state;
    reg          lk_new;
    reg  [1:0]   lk_op;
    reg          lk_rmw;
    reg  [107:0] lk_row;
    reg  [7:0]   park_count;
    reg          rerun_flag;
    reg          ans_q;
    reg          ans_retry_q;
    reg  [7:0]   cfg_q;

    reg          s2_rerun;
    reg          s2_write;
    reg  [7:0]   s2_id;
    reg  [24:0]  s2_tag;
    reg  [1:0]   s2_line;

    // Input capture
    always @(posedge clk) begin
        if (!rst_n) begin
            ans_q <= 1'b0;
            ans_retry_q <= 1'b0;
            cfg_q <= 8'd0;
        end else begin
            ans_q <= ans_valid;
            ans_retry_q <= ans_retry;
            cfg_q <= cfg_retry_wait;
        end
    end

    // Four-way compare
    wire [3:0]  hit_vector;
    wire        hit_any;
    wire [1:0]  hit_way;

    // A way word is {tag[24:0], valid, dirty}, and a macro row holds two.
    assign hit_vector[0] = tag_rdata0[1] & (tag_rdata0[26:2] == s2_tag);
    assign hit_vector[1] = tag_rdata0[28] & (tag_rdata0[53:29] == s2_tag);
    assign hit_vector[2] = tag_rdata1[1] & (tag_rdata1[26:2] == s2_tag);
    assign hit_vector[3] = tag_rdata1[28] & (tag_rdata1[53:29] == s2_tag);
    assign hit_any = |hit_vector;
    assign hit_way = {hit_vector[2] | hit_vector[3], hit_vector[1] | hit_vector[3]};

    // Write hit dirty bit
    wire [53:0] hit_pair = lk_way[1] ? lk_row[107:54] : lk_row[53:0];
    wire        hit_dirty = lk_way[0] ? hit_pair[27] : hit_pair[0];
    // The row read misses a tag write in the cycle of its compare, so the update starts from the
    // forwarding register when that write went to this row.
    wire        fwd_match = fwd_recent & (fwd_set == lk_set) & (lk_way[1] ? fwd_macro[1] : fwd_macro[0]);
    wire [53:0] base_pair = fwd_match ? fwd_pair : hit_pair;

    assign dirty_req = lk_new & (lk_state == LK_HIT) & lk_write & ~hit_dirty;
    assign dirty_macro = lk_way[1];
    assign dirty_pair = lk_way[0] ? {base_pair[53:28], 1'b1, base_pair[26:0]} : {base_pair[53:1], 1'b1};

    // Data macro sequence start
    wire rmw_now = lk_write & ~(wd0_full & wd1_full);
    wire credit_ok = lk_write ? (rsp_free != 3'd0) : (rsp_free >= 3'd2);
    wire start_now = (lk_state == LK_HIT) & ~way_busy[lk_way] & (~lk_write | wd1_valid) & credit_ok;
    wire in_ops = (lk_state == LK_OPS);
    wire [1:0] op_index = in_ops ? lk_op : 2'd0;
    wire op_rmw = in_ops ? lk_rmw : rmw_now;
    wire op_last = op_rmw ? (op_index == 2'd3) : op_index[0];
    wire ack_now = (lk_state == LK_ANS) & ans_q & ~ans_retry_q;

    assign op_valid = start_now | in_ops;
    assign op_beat = op_index[0];
    assign op_write = lk_write & (~op_rmw | op_index[1]);
    assign op_row = {lk_set, lk_line, op_beat};

    assign rsp_reserve = start_now ? (lk_write ? 2'd1 : 2'd2) : 2'd0;
    assign pend_valid = op_valid & (~lk_write | op_last);
    assign pend_write = lk_write;
    assign pend_last = lk_write | op_beat;
    assign merge_valid = op_valid & op_rmw & ~op_index[1];
    assign merge_beat = op_beat;
    assign release1 = lk_write & ((op_valid & op_last) | ack_now);
    assign write_merged = lk_write & ack_now;

    // A tag read issues only if the lookup stage will be free when its result arrives two edges
    // later, so a read is never held across a stall ahead of it and the dirty write keeps its slot.
    wire lk_free_soon = (lk_state == LK_IDLE) | (start_now & ~rmw_now) | (in_ops & (~lk_rmw | lk_op[1])) | ack_now;
    wire ir_set_busy = (slot_active[0] & (slot_sets[4:0] == ir_set)) | (slot_active[1] & (slot_sets[9:5] == ir_set)) | (slot_active[2] & (slot_sets[14:10] == ir_set));
    wire lk_set_busy = (slot_active[0] & (slot_sets[4:0] == lk_set)) | (slot_active[1] & (slot_sets[9:5] == lk_set)) | (slot_active[2] & (slot_sets[14:10] == lk_set));
    wire parked = (lk_state == LK_PARK);
    wire rerun_due = rerun_flag | (park_count == 8'd0);
    wire new_req = ir_valid & slice_ready & ~s2_valid & lk_free_soon & ~ir_set_busy;
    wire rerun_req = parked & rerun_due & ~s2_valid & ~lk_set_busy;
    wire rerun_go = rerun_req & rd_grant;

    assign rd_req = new_req | rerun_req;
    assign rd_set = parked ? lk_set : ir_set;
    assign ir_issue = new_req & rd_grant;
    assign wd0_load = ir_issue & ir_write;

    // Compare stage
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= ir_issue | rerun_go;
        end
    end

    always @(posedge clk) begin
        if (ir_issue) begin
            s2_rerun <= 1'b0;
            s2_write <= ir_write;
            s2_id <= ir_id;
            s2_tag <= ir_tag;
            s2_set <= ir_set;
            s2_line <= ir_line;
        end else if (rerun_go) begin
            s2_rerun <= 1'b1;
            s2_tag <= lk_tag;
            s2_set <= lk_set;
        end
    end

    // Lookup stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            lk_state <= LK_IDLE;
            lk_new <= 1'b0;
            lk_op <= 2'd0;
            lk_rmw <= 1'b0;
            park_count <= 8'd0;
            rerun_flag <= 1'b0;
        end else begin
            lk_new <= s2_valid;
            if (s2_valid) begin
                lk_state <= hit_any ? LK_HIT : LK_MISS;
            end else begin
                case (lk_state)
                    LK_HIT: begin
                        if (start_now) begin
                            lk_state <= LK_OPS;
                            lk_op <= 2'd1;
                            lk_rmw <= rmw_now;
                        end
                    end
                    LK_OPS: begin
                        lk_op <= lk_op + 2'd1;
                        if (op_last) begin
                            lk_state <= LK_IDLE;
                        end
                    end
                    LK_MISS: begin
                        if (miss_loaded) begin
                            lk_state <= LK_ANS;
                        end
                    end
                    LK_ANS: begin
                        if (ans_q) begin
                            lk_state <= ans_retry_q ? LK_PARK : LK_IDLE;
                            park_count <= (cfg_q == 8'd0) ? 8'd1 : cfg_q;
                            rerun_flag <= 1'b0;
                        end
                    end
                    LK_PARK: begin
                        if (park_count != 8'd0) begin
                            park_count <= park_count - 8'd1;
                        end
                        if (install_written) begin
                            rerun_flag <= 1'b1;
                        end
                        if (rerun_go) begin
                            lk_state <= LK_RERUN;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Lookup stage request fields
    always @(posedge clk) begin
        if (s2_valid) begin
            lk_way <= hit_way;
            lk_row <= {tag_rdata1, tag_rdata0};
            if (!s2_rerun) begin
                lk_write <= s2_write;
                lk_id <= s2_id;
                lk_tag <= s2_tag;
                lk_set <= s2_set;
                lk_line <= s2_line;
            end
        end
    end

    // A lookup holds its set through its data access and dirty write, and a miss until its answer.
    assign lk_hold = (lk_state == LK_HIT) | in_ops | (lk_state == LK_MISS) | (lk_state == LK_ANS);
    assign lk_sequence = in_ops;

    // A miss goes up only once every earlier hit response has left the slice, or the top's answer
    // could overtake a hit response to the same line.
    assign miss_req = (lk_state == LK_MISS) & (~lk_write | wd1_valid) & (rsp_free == 3'd4);
    assign hit_update = lk_new & (lk_state == LK_HIT);

endmodule
