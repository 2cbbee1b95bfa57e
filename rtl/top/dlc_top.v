// Cache top, with the four slices and what they share: request routing and response merge, the
// up-channel receivers, miss matching with the miss-merge table, decompression requests, fill
// staging, install offers and streaming, and the write-back queue. It also holds the reset
// synchronizers, the register file, the TAP and BIST, and keeps the request and fill channels
// closed until the slices are ready after a reset or a BIST run.
module dlc_top #(
    parameter MERGE_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [39:0]  req_addr,
    input  wire [7:0]   req_id,
    input  wire [255:0] req_data,
    input  wire [31:0]  req_mask,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [7:0]   rsp_id,
    output wire         rsp_write,
    output wire         rsp_last,
    output wire [255:0] rsp_data,
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [4:0]   fill_id,
    input  wire [255:0] fill_data,
    input  wire         fill_last,
    output wire         miss_valid,
    input  wire         miss_ready,
    output wire [31:0]  miss_addr,
    output wire [4:0]   miss_id,
    output wire         wb_valid,
    input  wire         wb_ready,
    output wire [31:0]  wb_addr,
    output wire [255:0] wb_data,
    output wire         wb_last,
    input  wire         wb_done,
    input  wire         csr_clk,
    input  wire         csr_rst_n,
    input  wire         csr_req,
    output wire         csr_ack,
    input  wire         csr_write,
    input  wire [7:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire [31:0]  csr_rdata,
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tap_tms,
    input  wire         tap_tdi,
    output wire         tap_tdo,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam DEPTH = MERGE_DEPTH;
    localparam ENTRY_BITS = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);

    // Resets
    wire core_rst_n;
    wire port_rst_at_core_n;

    dlc_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_n)
    );

    dlc_reset_sync u_port_reset_sync (
        .clk       (clk),
        .rst_in_n  (csr_rst_n),
        .rst_out_n (port_rst_at_core_n)
    );

    // Slice ports
    wire [3:0]    lk_valid;
    wire [3:0]    lk_ready;
    wire          lk_write;
    wire [7:0]    lk_id;
    wire [24:0]   lk_tag;
    wire [4:0]    lk_set;
    wire [1:0]    lk_line;
    wire [255:0]  lk_data;
    wire [31:0]   lk_mask;
    wire          lk_last;
    wire [3:0]    slice_rsp_valid;
    wire [3:0]    slice_rsp_ready;
    wire [31:0]   slice_rsp_id;
    wire [3:0]    slice_rsp_write;
    wire [3:0]    slice_rsp_last;
    wire [1023:0] slice_rsp_data;
    wire [3:0]    up_valid;
    wire [3:0]    up_ready;
    wire [11:0]   up_kind;
    wire [99:0]   up_tag;
    wire [19:0]   up_set;
    wire [7:0]    up_line;
    wire [31:0]   up_id;
    wire [15:0]   up_entry;
    wire [1023:0] up_data;
    wire [127:0]  up_mask;
    wire [3:0]    up_last;
    wire [3:0]    ans_valid;
    wire [3:0]    ans_retry;
    wire [3:0]    off_valid;
    wire [15:0]   off_entry;
    wire [99:0]   off_tag;
    wire [19:0]   off_set;
    wire [3:0]    off_dirty;
    wire [3:0]    ins_valid;
    wire [255:0]  ins_data;
    wire [3:0]    ins_commit;
    wire [3:0]    slice_bist_done;
    wire [359:0]  slice_bist_result;
    wire [7:0]    cfg_retry_wait;

    // Receivers to shared units
    wire [3:0]    miss_request;
    wire [3:0]    miss_write;
    wire [127:0]  miss_group;
    wire [7:0]    miss_line;
    wire [31:0]   miss_request_id;
    wire [3:0]    miss_taken;
    wire [3:0]    grant_request;
    wire [15:0]   grant_entry;
    wire [3:0]    grant_taken;
    wire [3:0]    write_request;
    wire [27:0]   write_row;
    wire [3:0]    write_last;
    wire [31:0]   write_id;
    wire [3:0]    write_taken;
    wire [3:0]    evict_request;
    wire [3:0]    evict_first;
    wire [127:0]  evict_group;
    wire [3:0]    evict_taken;
    wire [1023:0] head_data;
    wire [127:0]  head_mask;

    // Matcher decisions
    wire             apply_valid;
    wire [1:0]       apply_slice;
    wire             apply_retry;
    wire             apply_allocate;
    wire             apply_write;
    wire [ENTRY_BITS-1:0] apply_entry;
    wire [DEPTH-1:0] apply_select;
    wire [1:0]       apply_slot;
    wire [31:0]      apply_group;
    wire [1:0]       apply_line;
    wire [7:0]       apply_id;
    wire [7:0]       apply_wait;
    wire [3:0]       busy_slices;

    // Merge table state
    wire [DEPTH-1:0]     entry_free;
    wire [DEPTH-1:0]     entry_matchable;
    wire [DEPTH-1:0]     entry_sendable;
    wire [DEPTH-1:0]     entry_filling;
    wire [DEPTH-1:0]     entry_offered;
    wire [DEPTH-1:0]     entry_merged;
    wire [32*DEPTH-1:0]  entry_group;
    wire [4*DEPTH-1:0]   slot_valid;
    wire [8*DEPTH-1:0]   slot_line;
    wire [32*DEPTH-1:0]  slot_id;
    wire [256*DEPTH-1:0] written_mask;
    wire [DEPTH-1:0]     sent_select;
    wire [DEPTH-1:0]     filled_select;
    wire [DEPTH-1:0]     offered_select;
    wire [DEPTH-1:0]     granted_select;
    wire [DEPTH-1:0]     freed_select;
    wire                 mask_set_valid;
    wire [3:0]           mask_set_entry;
    wire [2:0]           mask_set_beat;
    wire [31:0]          mask_set_bytes;

    // Write-back queue
    wire [7:0]   queue_valid;
    wire [255:0] queue_group;
    wire [7:0]   queue_retire;

    // Staging buffer ports
    wire         stage_write_enable;
    wire [6:0]   stage_write_row;
    wire [255:0] stage_write_data;
    wire [31:0]  stage_write_bytes;
    wire         stage_read_enable;
    wire [6:0]   stage_read_row;
    wire [255:0] stage_read_data;

    // Response merge inputs
    wire         ack_push;
    wire [7:0]   ack_id;
    wire         ack_full;
    wire         copy_push;
    wire [255:0] copy_data;
    wire [7:0]   copy_id;
    wire         copy_last;
    wire [2:0]   copy_count;
    wire [5:0]   answers_made;
    wire [5:0]   answers_done;
    wire         answer_at_pins;
    wire [3:0]   lookup_sent;

    // Events
    wire epoch;
    wire request_accepted;
    wire hit_counted;
    wire fill_dropped;
    wire writeback_counted;

    // BIST
    wire         bist_start_request;
    wire         bist_run;
    wire         bist_done;
    wire         bist_fail;
    wire         bist_refused;
    wire [431:0] bist_result;
    wire [431:0] bist_result_copy;
    wire         top_bist_active;
    wire [6:0]   top_bist_addr;
    wire         top_bist_write;
    wire         top_bist_read;
    wire         top_bist_data_bit;
    wire         top_bist_expect_valid;
    wire         top_bist_expect_bit;
    wire [6:0]   top_bist_expect_addr;
    wire         top_bist_done;
    wire [35:0]  stage_bist_result;
    wire [35:0]  wb_bist_result;
    reg          bist_run_delayed;
    wire         bist_start;

    // A slice holds lk_ready low through its tag walk, so it counts as ready once lk_ready has gone
    // low and then high since the last reset or BIST run.
    reg  [3:0] slice_seen_busy;
    reg  [3:0] slice_ready;
    reg        quiet_since_reset;
    wire       cache_ready;
    wire       quiet;

    always @(posedge clk) begin
        if (!core_rst_n | bist_run) begin
            slice_seen_busy <= 4'b0;
            slice_ready <= 4'b0;
        end else begin
            slice_seen_busy <= slice_seen_busy | ~lk_ready;
            slice_ready <= slice_ready | (slice_seen_busy & lk_ready);
        end
    end

    assign cache_ready = &slice_ready;

    // Quiet since reset
    always @(posedge clk) begin
        if (!core_rst_n) begin
            quiet_since_reset <= 1'b1;
        end else if (request_accepted) begin
            quiet_since_reset <= 1'b0;
        end
    end

    assign quiet = quiet_since_reset & ~request_accepted;

    // Request path
    dlc_request_router u_router (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .accept_enable    (cache_ready),
        .accept_block     (bist_run),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_id           (req_id),
        .req_data         (req_data),
        .req_mask         (req_mask),
        .lk_valid         (lk_valid),
        .lk_ready         (lk_ready),
        .lk_write         (lk_write),
        .lk_id            (lk_id),
        .lk_tag           (lk_tag),
        .lk_set           (lk_set),
        .lk_line          (lk_line),
        .lk_data          (lk_data),
        .lk_mask          (lk_mask),
        .lk_last          (lk_last),
        .request_accepted (request_accepted),
        .lookup_sent      (lookup_sent)
    );

    // Response path
    dlc_response_merge u_response_merge (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .slice_rsp_valid (slice_rsp_valid),
        .slice_rsp_ready (slice_rsp_ready),
        .slice_rsp_id    (slice_rsp_id),
        .slice_rsp_write (slice_rsp_write),
        .slice_rsp_last  (slice_rsp_last),
        .slice_rsp_data  (slice_rsp_data),
        .lookup_sent     (lookup_sent),
        .ack_push        (ack_push),
        .ack_id          (ack_id),
        .ack_full        (ack_full),
        .copy_push       (copy_push),
        .copy_data       (copy_data),
        .copy_id         (copy_id),
        .copy_last       (copy_last),
        .copy_count      (copy_count),
        .answers_made    (answers_made),
        .answers_done    (answers_done),
        .answer_at_pins  (answer_at_pins),
        .rsp_valid       (rsp_valid),
        .rsp_ready       (rsp_ready),
        .rsp_id          (rsp_id),
        .rsp_write       (rsp_write),
        .rsp_last        (rsp_last),
        .rsp_data        (rsp_data),
        .hit_counted     (hit_counted)
    );

    // Up-channel receivers
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_receiver
            dlc_up_receiver #(
                .SLICE      (s),
                .ENTRY_BITS (ENTRY_BITS)
            ) u_receiver (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .scan_en       (scan_en),
                .up_valid      (up_valid[s]),
                .up_ready      (up_ready[s]),
                .up_kind       (up_kind[3*s +: 3]),
                .up_tag        (up_tag[25*s +: 25]),
                .up_set        (up_set[5*s +: 5]),
                .up_line       (up_line[2*s +: 2]),
                .up_id         (up_id[8*s +: 8]),
                .up_entry      (up_entry[4*s +: 4]),
                .up_data       (up_data[256*s +: 256]),
                .up_mask       (up_mask[32*s +: 32]),
                .up_last       (up_last[s]),
                .miss_request  (miss_request[s]),
                .miss_write    (miss_write[s]),
                .miss_group    (miss_group[32*s +: 32]),
                .miss_line     (miss_line[2*s +: 2]),
                .miss_id       (miss_request_id[8*s +: 8]),
                .miss_taken    (miss_taken[s]),
                .answer_valid  (apply_valid & (apply_slice == s)),
                .answer_retry  (apply_retry),
                .answer_entry  (apply_entry),
                .grant_request (grant_request[s]),
                .grant_entry   (grant_entry[4*s +: 4]),
                .grant_taken   (grant_taken[s]),
                .write_request (write_request[s]),
                .write_row     (write_row[7*s +: 7]),
                .write_last    (write_last[s]),
                .write_id      (write_id[8*s +: 8]),
                .write_taken   (write_taken[s]),
                .evict_request (evict_request[s]),
                .evict_first   (evict_first[s]),
                .evict_group   (evict_group[32*s +: 32]),
                .evict_taken   (evict_taken[s]),
                .head_data     (head_data[256*s +: 256]),
                .head_mask     (head_mask[32*s +: 32])
            );
        end
    endgenerate

    // Miss matching and merge table
    dlc_matcher #(
        .DEPTH (DEPTH)
    ) u_matcher (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .miss_request    (miss_request),
        .miss_write      (miss_write),
        .miss_group      (miss_group),
        .miss_line       (miss_line),
        .miss_id         (miss_request_id),
        .miss_taken      (miss_taken),
        .entry_matchable (entry_matchable),
        .entry_free      (entry_free),
        .entry_offered   (entry_offered),
        .entry_group     (entry_group),
        .slot_valid      (slot_valid),
        .slot_line       (slot_line),
        .queue_valid     (queue_valid),
        .queue_group     (queue_group),
        .queue_retire    (queue_retire),
        .apply_valid     (apply_valid),
        .apply_slice     (apply_slice),
        .apply_retry     (apply_retry),
        .apply_allocate  (apply_allocate),
        .apply_write     (apply_write),
        .apply_entry     (apply_entry),
        .apply_select    (apply_select),
        .apply_slot      (apply_slot),
        .apply_group     (apply_group),
        .apply_line      (apply_line),
        .apply_id        (apply_id),
        .apply_wait      (apply_wait),
        .busy_slices     (busy_slices),
        .ans_valid       (ans_valid),
        .ans_retry       (ans_retry)
    );

    dlc_merge_table #(
        .DEPTH (DEPTH)
    ) u_merge_table (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .apply_valid     (apply_valid),
        .apply_retry     (apply_retry),
        .apply_allocate  (apply_allocate),
        .apply_write     (apply_write),
        .apply_select    (apply_select),
        .apply_slot      (apply_slot),
        .apply_group     (apply_group),
        .apply_line      (apply_line),
        .apply_id        (apply_id),
        .apply_wait      (apply_wait),
        .queue_retire    (queue_retire),
        .sent_select     (sent_select),
        .filled_select   (filled_select),
        .offered_select  (offered_select),
        .granted_select  (granted_select),
        .freed_select    (freed_select),
        .mask_set_valid  (mask_set_valid),
        .mask_set_entry  (mask_set_entry),
        .mask_set_beat   (mask_set_beat),
        .mask_set_bytes  (mask_set_bytes),
        .entry_free      (entry_free),
        .entry_matchable (entry_matchable),
        .entry_sendable  (entry_sendable),
        .entry_filling   (entry_filling),
        .entry_offered   (entry_offered),
        .entry_merged    (entry_merged),
        .entry_group     (entry_group),
        .slot_valid      (slot_valid),
        .slot_line       (slot_line),
        .slot_id         (slot_id),
        .written_mask    (written_mask)
    );

    // Decompression requests
    dlc_miss_sender #(
        .DEPTH (DEPTH)
    ) u_miss_sender (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .power_on_rst_n (port_rst_at_core_n),
        .entry_sendable (entry_sendable),
        .entry_group    (entry_group),
        .sent_select    (sent_select),
        .miss_valid     (miss_valid),
        .miss_ready     (miss_ready),
        .miss_addr      (miss_addr),
        .miss_id        (miss_id),
        .epoch          (epoch)
    );

    // Fills and merged writes
    dlc_fill_receiver #(
        .DEPTH (DEPTH)
    ) u_fill_receiver (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .fill_hold          (~cache_ready),
        .fill_block         (bist_run),
        .fill_valid         (fill_valid),
        .fill_ready         (fill_ready),
        .fill_id            (fill_id),
        .fill_data          (fill_data),
        .fill_last          (fill_last),
        .epoch              (epoch),
        .entry_filling      (entry_filling),
        .written_mask       (written_mask),
        .write_request      (write_request),
        .write_row          (write_row),
        .write_last         (write_last),
        .write_id           (write_id),
        .write_data         (head_data),
        .write_mask         (head_mask),
        .ack_full           (ack_full),
        .write_taken        (write_taken),
        .ack_push           (ack_push),
        .ack_id             (ack_id),
        .stage_write_enable (stage_write_enable),
        .stage_write_row    (stage_write_row),
        .stage_write_data   (stage_write_data),
        .stage_write_bytes  (stage_write_bytes),
        .filled_select      (filled_select),
        .mask_set_valid     (mask_set_valid),
        .mask_set_entry     (mask_set_entry),
        .mask_set_beat      (mask_set_beat),
        .mask_set_bytes     (mask_set_bytes),
        .fill_dropped       (fill_dropped)
    );

    // Install offers and streaming
    dlc_install_offer #(
        .DEPTH (DEPTH)
    ) u_install_offer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .filled_select  (filled_select),
        .entry_group    (entry_group),
        .entry_merged   (entry_merged),
        .grant_seen     (grant_taken),
        .busy_slices    (busy_slices),
        .offered_select (offered_select),
        .off_valid      (off_valid),
        .off_entry      (off_entry),
        .off_tag        (off_tag),
        .off_set        (off_set),
        .off_dirty      (off_dirty)
    );

    dlc_install_streamer #(
        .DEPTH (DEPTH)
    ) u_install_streamer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .grant_request     (grant_request),
        .grant_entry       (grant_entry),
        .grant_taken       (grant_taken),
        .granted_select    (granted_select),
        .entry_group       (entry_group),
        .slot_valid        (slot_valid),
        .slot_line         (slot_line),
        .slot_id           (slot_id),
        .copy_count        (copy_count),
        .answers_made      (answers_made),
        .answers_done      (answers_done),
        .answer_at_pins    (answer_at_pins),
        .rsp_ready         (rsp_ready),
        .stage_read_enable (stage_read_enable),
        .stage_read_row    (stage_read_row),
        .stage_read_data   (stage_read_data),
        .ins_valid         (ins_valid),
        .ins_data          (ins_data),
        .ins_commit        (ins_commit),
        .copy_push         (copy_push),
        .copy_data         (copy_data),
        .copy_id           (copy_id),
        .copy_last         (copy_last),
        .freed_select      (freed_select)
    );

    dlc_stage_buffer u_stage_buffer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .write_enable      (stage_write_enable),
        .write_row         (stage_write_row),
        .write_data        (stage_write_data),
        .write_bytes       (stage_write_bytes),
        .read_enable       (stage_read_enable),
        .read_row          (stage_read_row),
        .read_data         (stage_read_data),
        .bist_active       (top_bist_active),
        .bist_addr         (top_bist_addr),
        .bist_write        (top_bist_write),
        .bist_read         (top_bist_read),
        .bist_data_bit     (top_bist_data_bit),
        .bist_start        (bist_start),
        .bist_expect_valid (top_bist_expect_valid),
        .bist_expect_bit   (top_bist_expect_bit),
        .bist_expect_addr  (top_bist_expect_addr),
        .bist_result       (stage_bist_result)
    );

    // Write-back queue and buffer
    dlc_writeback_queue u_writeback_queue (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .evict_request     (evict_request),
        .evict_first       (evict_first),
        .evict_group       (evict_group),
        .evict_data        (head_data),
        .evict_taken       (evict_taken),
        .queue_valid       (queue_valid),
        .queue_group       (queue_group),
        .queue_retire      (queue_retire),
        .wb_valid          (wb_valid),
        .wb_ready          (wb_ready),
        .wb_addr           (wb_addr),
        .wb_data           (wb_data),
        .wb_last           (wb_last),
        .wb_done           (wb_done),
        .writeback_counted (writeback_counted),
        .bist_active       (top_bist_active),
        .bist_addr         (top_bist_addr),
        .bist_write        (top_bist_write),
        .bist_read         (top_bist_read),
        .bist_data_bit     (top_bist_data_bit),
        .bist_start        (bist_start),
        .bist_expect_valid (top_bist_expect_valid),
        .bist_expect_bit   (top_bist_expect_bit),
        .bist_expect_addr  (top_bist_expect_addr),
        .bist_result       (wb_bist_result)
    );

    // The slices are instantiated one by one, because sign-off tests a slice by its instance name.
    dlc_slice u_slice0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .bist_run       (bist_run),
        .bist_done      (slice_bist_done[0]),
        .bist_result    (slice_bist_result[89:0]),
        .lk_valid       (lk_valid[0]),
        .lk_ready       (lk_ready[0]),
        .lk_write       (lk_write),
        .lk_id          (lk_id),
        .lk_tag         (lk_tag),
        .lk_set         (lk_set),
        .lk_line        (lk_line),
        .lk_data        (lk_data),
        .lk_mask        (lk_mask),
        .lk_last        (lk_last),
        .rsp_valid      (slice_rsp_valid[0]),
        .rsp_ready      (slice_rsp_ready[0]),
        .rsp_id         (slice_rsp_id[7:0]),
        .rsp_write      (slice_rsp_write[0]),
        .rsp_last       (slice_rsp_last[0]),
        .rsp_data       (slice_rsp_data[255:0]),
        .up_valid       (up_valid[0]),
        .up_ready       (up_ready[0]),
        .up_kind        (up_kind[2:0]),
        .up_tag         (up_tag[24:0]),
        .up_set         (up_set[4:0]),
        .up_line        (up_line[1:0]),
        .up_id          (up_id[7:0]),
        .up_entry       (up_entry[3:0]),
        .up_data        (up_data[255:0]),
        .up_mask        (up_mask[31:0]),
        .up_last        (up_last[0]),
        .ans_valid      (ans_valid[0]),
        .ans_retry      (ans_retry[0]),
        .off_valid      (off_valid[0]),
        .off_entry      (off_entry[3:0]),
        .off_tag        (off_tag[24:0]),
        .off_set        (off_set[4:0]),
        .off_dirty      (off_dirty[0]),
        .ins_valid      (ins_valid[0]),
        .ins_data       (ins_data),
        .ins_commit     (ins_commit[0]),
        .cfg_retry_wait (cfg_retry_wait)
    );

    dlc_slice u_slice1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .bist_run       (bist_run),
        .bist_done      (slice_bist_done[1]),
        .bist_result    (slice_bist_result[179:90]),
        .lk_valid       (lk_valid[1]),
        .lk_ready       (lk_ready[1]),
        .lk_write       (lk_write),
        .lk_id          (lk_id),
        .lk_tag         (lk_tag),
        .lk_set         (lk_set),
        .lk_line        (lk_line),
        .lk_data        (lk_data),
        .lk_mask        (lk_mask),
        .lk_last        (lk_last),
        .rsp_valid      (slice_rsp_valid[1]),
        .rsp_ready      (slice_rsp_ready[1]),
        .rsp_id         (slice_rsp_id[15:8]),
        .rsp_write      (slice_rsp_write[1]),
        .rsp_last       (slice_rsp_last[1]),
        .rsp_data       (slice_rsp_data[511:256]),
        .up_valid       (up_valid[1]),
        .up_ready       (up_ready[1]),
        .up_kind        (up_kind[5:3]),
        .up_tag         (up_tag[49:25]),
        .up_set         (up_set[9:5]),
        .up_line        (up_line[3:2]),
        .up_id          (up_id[15:8]),
        .up_entry       (up_entry[7:4]),
        .up_data        (up_data[511:256]),
        .up_mask        (up_mask[63:32]),
        .up_last        (up_last[1]),
        .ans_valid      (ans_valid[1]),
        .ans_retry      (ans_retry[1]),
        .off_valid      (off_valid[1]),
        .off_entry      (off_entry[7:4]),
        .off_tag        (off_tag[49:25]),
        .off_set        (off_set[9:5]),
        .off_dirty      (off_dirty[1]),
        .ins_valid      (ins_valid[1]),
        .ins_data       (ins_data),
        .ins_commit     (ins_commit[1]),
        .cfg_retry_wait (cfg_retry_wait)
    );

    dlc_slice u_slice2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .bist_run       (bist_run),
        .bist_done      (slice_bist_done[2]),
        .bist_result    (slice_bist_result[269:180]),
        .lk_valid       (lk_valid[2]),
        .lk_ready       (lk_ready[2]),
        .lk_write       (lk_write),
        .lk_id          (lk_id),
        .lk_tag         (lk_tag),
        .lk_set         (lk_set),
        .lk_line        (lk_line),
        .lk_data        (lk_data),
        .lk_mask        (lk_mask),
        .lk_last        (lk_last),
        .rsp_valid      (slice_rsp_valid[2]),
        .rsp_ready      (slice_rsp_ready[2]),
        .rsp_id         (slice_rsp_id[23:16]),
        .rsp_write      (slice_rsp_write[2]),
        .rsp_last       (slice_rsp_last[2]),
        .rsp_data       (slice_rsp_data[767:512]),
        .up_valid       (up_valid[2]),
        .up_ready       (up_ready[2]),
        .up_kind        (up_kind[8:6]),
        .up_tag         (up_tag[74:50]),
        .up_set         (up_set[14:10]),
        .up_line        (up_line[5:4]),
        .up_id          (up_id[23:16]),
        .up_entry       (up_entry[11:8]),
        .up_data        (up_data[767:512]),
        .up_mask        (up_mask[95:64]),
        .up_last        (up_last[2]),
        .ans_valid      (ans_valid[2]),
        .ans_retry      (ans_retry[2]),
        .off_valid      (off_valid[2]),
        .off_entry      (off_entry[11:8]),
        .off_tag        (off_tag[74:50]),
        .off_set        (off_set[14:10]),
        .off_dirty      (off_dirty[2]),
        .ins_valid      (ins_valid[2]),
        .ins_data       (ins_data),
        .ins_commit     (ins_commit[2]),
        .cfg_retry_wait (cfg_retry_wait)
    );

    dlc_slice u_slice3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .bist_run       (bist_run),
        .bist_done      (slice_bist_done[3]),
        .bist_result    (slice_bist_result[359:270]),
        .lk_valid       (lk_valid[3]),
        .lk_ready       (lk_ready[3]),
        .lk_write       (lk_write),
        .lk_id          (lk_id),
        .lk_tag         (lk_tag),
        .lk_set         (lk_set),
        .lk_line        (lk_line),
        .lk_data        (lk_data),
        .lk_mask        (lk_mask),
        .lk_last        (lk_last),
        .rsp_valid      (slice_rsp_valid[3]),
        .rsp_ready      (slice_rsp_ready[3]),
        .rsp_id         (slice_rsp_id[31:24]),
        .rsp_write      (slice_rsp_write[3]),
        .rsp_last       (slice_rsp_last[3]),
        .rsp_data       (slice_rsp_data[1023:768]),
        .up_valid       (up_valid[3]),
        .up_ready       (up_ready[3]),
        .up_kind        (up_kind[11:9]),
        .up_tag         (up_tag[99:75]),
        .up_set         (up_set[19:15]),
        .up_line        (up_line[7:6]),
        .up_id          (up_id[31:24]),
        .up_entry       (up_entry[15:12]),
        .up_data        (up_data[1023:768]),
        .up_mask        (up_mask[127:96]),
        .up_last        (up_last[3]),
        .ans_valid      (ans_valid[3]),
        .ans_retry      (ans_retry[3]),
        .off_valid      (off_valid[3]),
        .off_entry      (off_entry[15:12]),
        .off_tag        (off_tag[99:75]),
        .off_set        (off_set[19:15]),
        .off_dirty      (off_dirty[3]),
        .ins_valid      (ins_valid[3]),
        .ins_data       (ins_data),
        .ins_commit     (ins_commit[3]),
        .cfg_retry_wait (cfg_retry_wait)
    );

    // BIST of the top's macros
    always @(posedge clk) begin
        if (!core_rst_n) begin
            bist_run_delayed <= 1'b0;
        end else begin
            bist_run_delayed <= bist_run;
        end
    end

    assign bist_start = bist_run & ~bist_run_delayed;

    dlc_bist_ctrl #(
        .ADDR_WIDTH (7)
    ) u_bist_ctrl (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .run          (bist_run),
        .active       (top_bist_active),
        .addr         (top_bist_addr),
        .write        (top_bist_write),
        .read         (top_bist_read),
        .data_bit     (top_bist_data_bit),
        .expect_valid (top_bist_expect_valid),
        .expect_bit   (top_bist_expect_bit),
        .expect_addr  (top_bist_expect_addr),
        .done         (top_bist_done)
    );

    assign bist_result = {wb_bist_result, stage_bist_result, slice_bist_result};

    dlc_bist_seq u_bist_seq (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .start_request (bist_start_request),
        .quiet         (quiet),
        .unit_done     ({top_bist_done, slice_bist_done}),
        .bist_result   (bist_result),
        .bist_run      (bist_run),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_refused  (bist_refused),
        .result_copy   (bist_result_copy)
    );

    // TAP
    dlc_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .core_rst_n   (rst_n),
        .tap_tms      (tap_tms),
        .tap_tdi      (tap_tdi),
        .tap_tdo      (tap_tdo),
        .bist_start   (bist_start_request),
        .bist_running (bist_run),
        .bist_done    (bist_done),
        .bist_refused (bist_refused),
        .bist_result  (bist_result_copy)
    );

    // Register file
    dlc_csr u_csr (
        .csr_clk             (csr_clk),
        .csr_rst_n           (csr_rst_n),
        .csr_req             (csr_req),
        .csr_ack             (csr_ack),
        .csr_write           (csr_write),
        .csr_addr            (csr_addr),
        .csr_wdata           (csr_wdata),
        .csr_rdata           (csr_rdata),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .cfg_retry_wait      (cfg_retry_wait),
        .event_hits          ({2'b00, hit_counted}),
        .event_miss          (apply_valid & ~apply_retry),
        .event_retry         (apply_valid & apply_retry),
        .event_dropped       (fill_dropped),
        .event_writeback     (writeback_counted),
        .status_ready        (cache_ready & ~bist_run),
        .status_bist_running (bist_run),
        .status_bist_done    (bist_done),
        .status_bist_fail    (bist_fail),
        .status_bist_refused (bist_refused)
    );

endmodule
