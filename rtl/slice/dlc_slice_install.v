// Install and eviction controller. Offers are taken into three slots in turn, with at most one slot
// before its grant, at most two granted and uncommitted, and never two on one set. Install beats
// and commits go to the oldest granted slot. The eviction buffer holds one beat per bank, and a
// read-out beat enters its bank once the EVICT ahead of it has sent that bank.
module dlc_slice_install (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         slice_ready,
    input  wire         off_valid,
    input  wire [3:0]   off_entry,
    input  wire [24:0]  off_tag,
    input  wire [4:0]   off_set,
    input  wire         off_dirty,
    input  wire         ins_valid,
    input  wire [255:0] ins_data,
    input  wire         ins_commit,
    input  wire         s2_valid,
    input  wire [4:0]   s2_set,
    input  wire         lk_hold,
    input  wire [4:0]   lk_set,
    input  wire         lk_sequence,
    input  wire [1:0]   lk_way,
    input  wire         write_merged,
    input  wire [24:0]  merged_tag,
    output wire         rd_req,
    output wire [4:0]   rd_set,
    input  wire         rd_grant,
    input  wire [53:0]  tag_rdata0,
    input  wire [53:0]  tag_rdata1,
    output wire         wr_req,
    output wire         wr_macro,
    output wire [4:0]   wr_set,
    output wire [53:0]  wr_pair,
    input  wire         wr_grant,
    output wire [4:0]   plru_set,
    input  wire [1:0]   plru_victim,
    output wire [1:0]   fill_way,
    output wire [3:0]   way_busy,
    output wire [2:0]   slot_active_out,
    output wire [14:0]  slot_sets,
    output wire         inst_rd_valid,
    output wire [1:0]   inst_rd_way,
    output wire [7:0]   inst_rd_row,
    output wire         inst_wr_valid,
    output wire [1:0]   inst_wr_way,
    output wire [7:0]   inst_wr_row,
    output reg  [255:0] ins_data_q,
    input  wire [255:0] evict_read_data,
    output wire         grant_req,
    output wire [3:0]   grant_entry,
    output wire [24:0]  grant_tag,
    output wire [4:0]   grant_set,
    output wire         grant_evict,
    input  wire         grant_loaded,
    input  wire         evict_shift,
    input  wire [2:0]   evict_beat,
    output wire [255:0] evict_head
);

    reg          off_valid_q;
    reg  [3:0]   off_entry_q;
    reg  [24:0]  off_tag_q;
    reg  [4:0]   off_set_q;
    reg          off_dirty_q;
    reg          ins_valid_q;
    reg          commit_q;
    reg  [1:0]   next_slot;
    reg  [1:0]   first_slot;
    reg  [1:0]   beat_slot;
    reg          readout_pending;
    reg  [2:0]   readout_bank;
    reg  [7:0]   bank_full;

    wire [2:0]   take;
    wire [2:0]   slot_read_wait;
    wire [2:0]   slot_wr_req;
    wire [2:0]   slot_active;
    wire [2:0]   slot_before_grant;
    wire [2:0]   slot_uncommitted;
    wire [2:0]   slot_streaming;
    wire [2:0]   slot_claim;
    wire [2:0]   slot_readout;
    wire [2:0]   slot_grant_req;
    wire [2:0]   slot_victim_dirty;
    wire [2:0]   slot_beat;
    wire [2:0]   slot_commit;
    wire [2:0]   slot_readout_block;
    wire [2:0]   slot_wr_macro;
    wire [2:0]   slot_wr_grant;
    wire [2:0]   slot_entry_match;
    wire [2:0]   slot_set_match;
    wire [3:0]   slot_entry [0:2];
    wire [4:0]   slot_set [0:2];
    wire [1:0]   slot_way [0:2];
    wire [7:0]   slot_readout_row [0:2];
    wire [24:0]  slot_victim_tag [0:2];
    wire [7:0]   slot_beat_row [0:2];
    wire [53:0]  slot_wr_pair [0:2];
    wire         offer_ok;
    wire         rd_hold;
    wire [2:0]   slot_outstanding;
    wire         ins_clk;
    wire [7:0]   bank_clk;
    wire [7:0]   bank_write;
    wire [255:0] bank_data [0:7];
    wire         readout_bank_free;
    wire [1:0]   wr_slot;
    wire [1:0]   grant_slot;
    wire [1:0]   readout_slot;
    wire [1:0]   choose_slot;
    wire         grant_room;
    genvar       slot;
    genvar       bank_index;

    // Port capture
    always @(posedge clk) begin
        if (!rst_n) begin
            off_valid_q <= 1'b0;
            ins_valid_q <= 1'b0;
            commit_q <= 1'b0;
        end else begin
            off_valid_q <= off_valid;
            ins_valid_q <= ins_valid;
            commit_q <= ins_commit;
        end
    end

    always @(posedge clk) begin
        off_entry_q <= off_entry;
        off_tag_q <= off_tag;
        off_set_q <= off_set;
        off_dirty_q <= off_dirty;
    end

    dlc_clock_gate u_ins_gate (
        .clk         (clk),
        .enable      (ins_valid),
        .test_enable (scan_en),
        .gated_clk   (ins_clk)
    );

    always @(posedge ins_clk) begin
        ins_data_q <= ins_data;
    end

    // An offer stays up until the top has seen its grant, so an offer whose entry a slot holds is
    // the same offer again.
    assign offer_ok = off_valid_q & slice_ready & ~slot_active[next_slot] & ~(|slot_before_grant) & ~(|slot_entry_match) & ~(|slot_set_match);
    assign take = {3{offer_ok}} & {next_slot == 2'd2, next_slot == 2'd1, next_slot == 2'd0};

    // Slot order
    always @(posedge clk) begin
        if (!rst_n) begin
            next_slot <= 2'd0;
            first_slot <= 2'd0;
            beat_slot <= 2'd0;
        end else begin
            if (offer_ok) begin
                next_slot <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
            end
            // Commits have their own pointer, because a commit may come with the last beat of its
            // install or with the first beat of the next.
            if (commit_q) begin
                first_slot <= (first_slot == 2'd2) ? 2'd0 : first_slot + 2'd1;
            end
            if (ins_valid_q & (slot_beat_row[beat_slot][2:0] == 3'd7)) begin
                beat_slot <= (beat_slot == 2'd2) ? 2'd0 : beat_slot + 2'd1;
            end
        end
    end

    // Beat and commit routing
    assign slot_beat = {3{ins_valid_q}} & {beat_slot == 2'd2, beat_slot == 2'd1, beat_slot == 2'd0};
    assign slot_commit = {3{commit_q}} & {first_slot == 2'd2, first_slot == 2'd1, first_slot == 2'd0};

    // Install slots
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            assign slot_entry_match[slot] = slot_uncommitted[slot] & (slot_entry[slot] == off_entry_q);
            assign slot_set_match[slot] = slot_active[slot] & (slot_set[slot] == off_set_q);
            assign slot_readout_block[slot] = ins_valid_q & ~slot_beat[slot] & (slot_way[beat_slot] == slot_way[slot]);
            assign slot_wr_grant[slot] = wr_grant & (wr_slot == slot);

            dlc_slice_install_slot u_slot (
                .clk           (clk),
                .rst_n         (rst_n),
                .take          (take[slot]),
                .take_entry    (off_entry_q),
                .take_tag      (off_tag_q),
                .take_set      (off_set_q),
                .offer_dirty   (off_dirty_q),
                .write_merged  (write_merged),
                .merged_tag    (merged_tag),
                .merged_set    (lk_set),
                .read_grant    (rd_grant & (take[slot] | slot_read_wait[slot])),
                .tag_rdata0    (tag_rdata0),
                .tag_rdata1    (tag_rdata1),
                .plru_victim   (plru_victim),
                .lk_sequence   (lk_sequence),
                .lk_way        (lk_way),
                .grant_open    (grant_room),
                .bank_free     (readout_bank_free),
                .readout_busy  (readout_pending),
                .readout_block (slot_readout_block[slot]),
                .grant_loaded  (grant_loaded & slot_grant_req[slot]),
                .beat          (slot_beat[slot]),
                .commit        (slot_commit[slot]),
                .wr_req        (slot_wr_req[slot]),
                .wr_grant      (slot_wr_grant[slot]),
                .active        (slot_active[slot]),
                .read_wait     (slot_read_wait[slot]),
                .before_grant  (slot_before_grant[slot]),
                .uncommitted   (slot_uncommitted[slot]),
                .streaming     (slot_streaming[slot]),
                .entry         (slot_entry[slot]),
                .set           (slot_set[slot]),
                .way           (slot_way[slot]),
                .way_claim     (slot_claim[slot]),
                .readout_valid (slot_readout[slot]),
                .readout_row   (slot_readout_row[slot]),
                .grant_req     (slot_grant_req[slot]),
                .victim_dirty  (slot_victim_dirty[slot]),
                .victim_tag    (slot_victim_tag[slot]),
                .beat_row      (slot_beat_row[slot]),
                .wr_macro      (slot_wr_macro[slot]),
                .wr_pair       (slot_wr_pair[slot])
            );
        end
    endgenerate

    // At most one slot is before its grant, and it alone reads tags and asks for a grant.
    assign choose_slot = {slot_before_grant[2], slot_before_grant[1]};
    assign readout_slot = choose_slot;
    assign grant_slot = choose_slot;

    // Tag read
    assign rd_set = offer_ok ? off_set_q : slot_set[choose_slot];
    // Every earlier lookup of the set must have left the pipeline, a held miss included, so that
    // its miss record reaches the top ahead of the grant. The lookup stage's hold also covers a
    // dirty write.
    assign rd_hold = (s2_valid & (s2_set == rd_set)) | (lk_hold & (lk_set == rd_set));
    assign rd_req = (offer_ok | (|slot_read_wait)) & ~rd_hold;
    // Tag write
    assign wr_slot = slot_wr_req[0] ? 2'd0 : (slot_wr_req[1] ? 2'd1 : 2'd2);
    assign wr_req = |slot_wr_req;
    assign wr_macro = slot_wr_macro[wr_slot];
    assign wr_set = slot_set[wr_slot];
    assign wr_pair = slot_wr_pair[wr_slot];
    assign fill_way = slot_way[wr_slot];
    assign plru_set = slot_set[choose_slot];

    assign slot_active_out = slot_active;
    assign slot_sets = {slot_set[2], slot_set[1], slot_set[0]};

    // Ways held by installs
    assign way_busy[0] = (slot_claim[0] & (slot_way[0] == 2'd0)) | (slot_claim[1] & (slot_way[1] == 2'd0)) | (slot_claim[2] & (slot_way[2] == 2'd0));
    assign way_busy[1] = (slot_claim[0] & (slot_way[0] == 2'd1)) | (slot_claim[1] & (slot_way[1] == 2'd1)) | (slot_claim[2] & (slot_way[2] == 2'd1));
    assign way_busy[2] = (slot_claim[0] & (slot_way[0] == 2'd2)) | (slot_claim[1] & (slot_way[1] == 2'd2)) | (slot_claim[2] & (slot_way[2] == 2'd2));
    assign way_busy[3] = (slot_claim[0] & (slot_way[0] == 2'd3)) | (slot_claim[1] & (slot_way[1] == 2'd3)) | (slot_claim[2] & (slot_way[2] == 2'd3));

    // Data macro operations
    assign inst_rd_valid = |slot_readout;
    assign inst_rd_way = slot_way[readout_slot];
    assign inst_rd_row = slot_readout_row[readout_slot];
    assign inst_wr_valid = ins_valid_q;
    assign inst_wr_way = slot_way[beat_slot];
    assign inst_wr_row = slot_beat_row[beat_slot];

    // A grant needs fewer than two uncommitted granted installs, and a commit frees one at once.
    assign slot_outstanding = slot_streaming & ~slot_commit;
    assign grant_room = (slot_outstanding != 3'b011) & (slot_outstanding != 3'b101) & (slot_outstanding != 3'b110) & (slot_outstanding != 3'b111);
    assign grant_req = (|slot_grant_req) & grant_room;
    assign grant_entry = slot_entry[grant_slot];
    assign grant_tag = slot_victim_tag[grant_slot];
    assign grant_set = slot_set[grant_slot];
    assign grant_evict = slot_victim_dirty[grant_slot];

    // Eviction buffer
    assign readout_bank_free = ~bank_full[slot_readout_row[readout_slot][2:0]];
    assign bank_write = {8{readout_pending}} & (8'd1 << readout_bank);

    always @(posedge clk) begin
        if (!rst_n) begin
            readout_pending <= 1'b0;
            bank_full <= 8'd0;
        end else begin
            readout_pending <= inst_rd_valid;
            bank_full <= (bank_full | bank_write) & ~({8{evict_shift}} & (8'd1 << evict_beat));
        end
    end

    always @(posedge clk) begin
        if (inst_rd_valid) begin
            readout_bank <= inst_rd_row[2:0];
        end
    end

    generate
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank
            reg [255:0] bank;

            dlc_clock_gate u_bank_gate (
                .clk         (clk),
                .enable      (bank_write[bank_index]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk[bank_index])
            );

            always @(posedge bank_clk[bank_index]) begin
                bank <= evict_read_data;
            end

            assign bank_data[bank_index] = bank;
        end
    endgenerate

    assign evict_head = bank_data[evict_beat];

endmodule
