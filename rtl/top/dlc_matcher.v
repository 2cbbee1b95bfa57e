// Miss matcher. It takes one miss record a cycle from the four receivers, round robin, and
// compares its registered group address against every matching miss-merge entry and write-back
// queue entry in the next cycle. The cycle after that attaches a read or merges a write into the
// matching entry, allocates a free entry, or answers retry. The table applies the decision at the
// end of that cycle, and the slice sees its answer a cycle later.
module dlc_matcher #(
    parameter DEPTH = 8,
    parameter ENTRY_BITS = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2)
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire [3:0]        miss_request,
    input  wire [3:0]        miss_write,
    input  wire [127:0]      miss_group,
    input  wire [7:0]        miss_line,
    input  wire [31:0]       miss_id,
    output wire [3:0]        miss_taken,
    input  wire [DEPTH-1:0]  entry_matchable,
    input  wire [DEPTH-1:0]  entry_free,
    input  wire [DEPTH-1:0]  entry_offered,
    input  wire [32*DEPTH-1:0] entry_group,
    input  wire [4*DEPTH-1:0] slot_valid,
    input  wire [8*DEPTH-1:0] slot_line,
    input  wire [7:0]        queue_valid,
    input  wire [255:0]      queue_group,
    input  wire [7:0]        queue_retire,
    output wire              apply_valid,
    output wire [1:0]        apply_slice,
    output wire              apply_retry,
    output wire              apply_allocate,
    output wire              apply_write,
    output wire [ENTRY_BITS-1:0] apply_entry,
    output wire [DEPTH-1:0]  apply_select,
    output wire [1:0]        apply_slot,
    output wire [31:0]       apply_group,
    output wire [1:0]        apply_line,
    output wire [7:0]        apply_id,
    output wire [7:0]        apply_wait,
    output wire [3:0]        busy_slices,
    output reg  [3:0]        ans_valid,
    output reg  [3:0]        ans_retry
);

    integer i;
    integer k;

    // Compare stage
    reg              compare_valid;
    reg  [1:0]       compare_slice;
    reg              compare_write;
    reg  [31:2]      compare_group;
    reg  [1:0]       compare_line;
    reg  [7:0]       compare_id;

    // Decide stage
    reg              decide_valid;
    reg  [1:0]       decide_slice;
    reg              decide_write;
    reg  [31:2]      decide_group;
    reg  [1:0]       decide_line;
    reg  [7:0]       decide_id;
    reg  [DEPTH-1:0] decide_hit;
    reg              decide_conflict;
    reg              decide_full;
    reg  [1:0]       decide_slot;
    reg  [7:0]       decide_queue_hit;

    reg  [1:0]       round_robin;
    wire             compare_clk;
    wire             decide_clk;
    reg  [3:0]       rotated;
    reg  [3:0]       rotated_pick;
    reg  [3:0]       pick;
    reg  [1:0]       pick_slice;

    reg  [DEPTH-1:0] hit;
    reg  [DEPTH-1:0] conflict;
    reg  [DEPTH-1:0] full;
    reg  [2*DEPTH-1:0] free_slot;
    reg  [1:0]       hit_slot;
    reg  [7:0]       queue_hit;

    wire             any_hit;
    wire             hit_offered;
    reg  [ENTRY_BITS-1:0] hit_entry;
    reg  [ENTRY_BITS-1:0] free_entry;
    reg  [DEPTH-1:0] free_select;
    reg              free_seen;
    wire             any_free;
    wire             allocate;
    wire             attach;
    wire             merge;
    wire [3:0]       decide_onehot;

    // Round-robin pick
    always @(*) begin
        case (round_robin)
            2'd1: rotated = {miss_request[0], miss_request[3:1]};
            2'd2: rotated = {miss_request[1:0], miss_request[3:2]};
            2'd3: rotated = {miss_request[2:0], miss_request[3]};
            default: rotated = miss_request;
        endcase
    end

    always @(*) begin
        if (rotated[0]) begin
            rotated_pick = 4'b0001;
        end else if (rotated[1]) begin
            rotated_pick = 4'b0010;
        end else if (rotated[2]) begin
            rotated_pick = 4'b0100;
        end else if (rotated[3]) begin
            rotated_pick = 4'b1000;
        end else begin
            rotated_pick = 4'b0000;
        end
    end

    always @(*) begin
        case (round_robin)
            2'd1: pick = {rotated_pick[2:0], rotated_pick[3]};
            2'd2: pick = {rotated_pick[1:0], rotated_pick[3:2]};
            2'd3: pick = {rotated_pick[0], rotated_pick[3:1]};
            default: pick = rotated_pick;
        endcase
    end
    assign miss_taken = pick;

    always @(*) begin
        pick_slice = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            pick_slice = pick_slice | ({2{pick[i]}} & i[1:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            round_robin <= 2'd0;
        end else begin
            compare_valid <= |pick;
            if (|pick) begin
                round_robin <= pick_slice + 2'd1;
            end
        end
    end

    dlc_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (|pick),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_slice <= pick_slice;
        compare_write <= miss_write[pick_slice];
        compare_group <= miss_group[32*pick_slice + 2 +: 30];
        compare_line <= miss_line[2*pick_slice +: 2];
        compare_id <= miss_id[8*pick_slice +: 8];
    end

    // The slot state read here can change only through this miss's own decision, because a group's
    // misses all come from one slice and a slice has one miss outstanding.
    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            hit[i] = entry_matchable[i] & (entry_group[32*i +: 32] == {compare_group, compare_slice});
            conflict[i] = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                conflict[i] = conflict[i] | (slot_valid[4*i + k] & (slot_line[8*i + 2*k +: 2] == compare_line));
            end
            full[i] = &slot_valid[4*i +: 4];
            if (!slot_valid[4*i]) begin
                free_slot[2*i +: 2] = 2'd0;
            end else if (!slot_valid[4*i + 1]) begin
                free_slot[2*i +: 2] = 2'd1;
            end else if (!slot_valid[4*i + 2]) begin
                free_slot[2*i +: 2] = 2'd2;
            end else begin
                free_slot[2*i +: 2] = 2'd3;
            end
        end
        hit_slot = 2'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            hit_slot = hit_slot | ({2{hit[i]}} & free_slot[2*i +: 2]);
        end
        for (i = 0; i < 8; i = i + 1) begin
            queue_hit[i] = queue_valid[i] & (queue_group[32*i +: 32] == {compare_group, compare_slice});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= compare_valid;
        end
    end

    dlc_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    always @(posedge decide_clk) begin
        decide_slice <= compare_slice;
        decide_write <= compare_write;
        decide_group <= compare_group;
        decide_line <= compare_line;
        decide_id <= compare_id;
        decide_hit <= hit;
        decide_conflict <= |(hit & conflict);
        decide_full <= |(hit & full);
        decide_slot <= hit_slot;
        decide_queue_hit <= queue_hit;
    end

    // Decision
    assign any_hit = |decide_hit;
    assign hit_offered = |(decide_hit & entry_offered);
    assign any_free = |entry_free;

    always @(*) begin
        hit_entry = {ENTRY_BITS{1'b0}};
        free_entry = {ENTRY_BITS{1'b0}};
        free_select = {DEPTH{1'b0}};
        free_seen = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            free_select[i] = entry_free[i] & ~free_seen;
            free_seen = free_seen | entry_free[i];
        end
        for (i = 0; i < DEPTH; i = i + 1) begin
            hit_entry = hit_entry | ({ENTRY_BITS{decide_hit[i]}} & i[ENTRY_BITS-1:0]);
            free_entry = free_entry | ({ENTRY_BITS{free_select[i]}} & i[ENTRY_BITS-1:0]);
        end
    end

    assign allocate = ~any_hit & any_free;
    assign attach = any_hit & ~decide_write & ~decide_full;
    assign merge = any_hit & decide_write & ~decide_conflict & ~hit_offered;

    assign apply_valid = decide_valid;
    assign apply_slice = decide_slice;
    assign apply_retry = ~(allocate | attach | merge);
    assign apply_allocate = allocate;
    assign apply_write = decide_write;
    assign apply_entry = any_hit ? hit_entry : free_entry;
    assign apply_select = any_hit ? decide_hit : free_select;
    assign apply_slot = decide_slot;
    assign apply_group = {decide_group, decide_slice};
    assign apply_line = decide_line;
    assign apply_id = decide_id;
    assign apply_wait = decide_queue_hit & queue_valid & ~queue_retire;

    // Write misses in flight
    assign busy_slices[0] = (compare_valid & compare_write & (compare_slice == 2'd0)) | (decide_valid & decide_write & (decide_slice == 2'd0));
    assign busy_slices[1] = (compare_valid & compare_write & (compare_slice == 2'd1)) | (decide_valid & decide_write & (decide_slice == 2'd1));
    assign busy_slices[2] = (compare_valid & compare_write & (compare_slice == 2'd2)) | (decide_valid & decide_write & (decide_slice == 2'd2));
    assign busy_slices[3] = (compare_valid & compare_write & (compare_slice == 2'd3)) | (decide_valid & decide_write & (decide_slice == 2'd3));

    // Answers to the slices
    assign decide_onehot = 4'b0001 << decide_slice;

    always @(posedge clk) begin
        if (!rst_n) begin
            ans_valid <= 4'b0;
            ans_retry <= 4'b0;
        end else begin
            ans_valid <= {4{decide_valid}} & decide_onehot;
            ans_retry <= {4{decide_valid & apply_retry}} & decide_onehot;
        end
    end

endmodule
