// Four-way, 32-set cache slice
module dlc_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         bist_run,
    output wire         bist_done,
    output wire [89:0]  bist_result,
    input  wire         lk_valid,
    output wire         lk_ready,
    input  wire         lk_write,
    input  wire [7:0]   lk_id,
    input  wire [24:0]  lk_tag,
    input  wire [4:0]   lk_set,
    input  wire [1:0]   lk_line,
    input  wire [255:0] lk_data,
    input  wire [31:0]  lk_mask,
    input  wire         lk_last,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [7:0]   rsp_id,
    output wire         rsp_write,
    output wire         rsp_last,
    output wire [255:0] rsp_data,
    output wire         up_valid,
    input  wire         up_ready,
    output wire [2:0]   up_kind,
    output wire [24:0]  up_tag,
    output wire [4:0]   up_set,
    output wire [1:0]   up_line,
    output wire [7:0]   up_id,
    output wire [3:0]   up_entry,
    output wire [255:0] up_data,
    output wire [31:0]  up_mask,
    output wire         up_last,
    input  wire         ans_valid,
    input  wire         ans_retry,
    input  wire         off_valid,
    input  wire [3:0]   off_entry,
    input  wire [24:0]  off_tag,
    input  wire [4:0]   off_set,
    input  wire         off_dirty,
    input  wire         ins_valid,
    input  wire [255:0] ins_data,
    input  wire         ins_commit,
    input  wire [7:0]   cfg_retry_wait
);

    // The scan ports do nothing in RTL, because the chains are stitched after placement.
    assign scan_out = 4'b0000;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] unused_test_ports = {test_mode, scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

    // Reset walk and BIST
    wire        bist_run_q;
    wire        bist_start;
    wire        bist_end;
    wire        bist_active;
    wire [7:0]  bist_addr;
    wire        bist_write;
    wire        bist_read;
    wire        bist_data;
    wire        bist_check;
    wire        bist_expect;
    wire [7:0]  bist_expect_addr;
    wire        walk_active;
    wire [4:0]  walk_set;
    wire        slice_ready;

    dlc_slice_bist u_bist (
        .clk              (clk),
        .rst_n            (rst_n),
        .bist_run         (bist_run),
        .bist_run_q       (bist_run_q),
        .bist_start       (bist_start),
        .bist_end         (bist_end),
        .bist_active      (bist_active),
        .bist_addr        (bist_addr),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_data        (bist_data),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_expect_addr (bist_expect_addr),
        .bist_done        (bist_done)
    );

    dlc_slice_walk u_walk (
        .clk         (clk),
        .rst_n       (rst_n),
        .bist_run_q  (bist_run_q),
        .bist_end    (bist_end),
        .walk_active (walk_active),
        .walk_set    (walk_set),
        .slice_ready (slice_ready)
    );

    // Input register
    wire         ir_issue;
    wire         beat1_take;
    wire         ir_valid;
    wire         ir_write;
    wire [7:0]   ir_id;
    wire [24:0]  ir_tag;
    wire [4:0]   ir_set;
    wire [1:0]   ir_line;
    wire         ir_full;
    wire [255:0] ir_data;
    wire [31:0]  ir_mask;
    wire         beat1_valid;
    wire         beat1_full;
    wire [255:0] beat1_data;
    wire [31:0]  beat1_mask;

    dlc_slice_input u_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .slice_ready (slice_ready),
        .lk_valid    (lk_valid),
        .lk_ready    (lk_ready),
        .lk_write    (lk_write),
        .lk_id       (lk_id),
        .lk_tag      (lk_tag),
        .lk_set      (lk_set),
        .lk_line     (lk_line),
        .lk_data     (lk_data),
        .lk_mask     (lk_mask),
        .lk_last     (lk_last),
        .ir_issue    (ir_issue),
        .beat1_take  (beat1_take),
        .ir_valid    (ir_valid),
        .ir_write    (ir_write),
        .ir_id       (ir_id),
        .ir_tag      (ir_tag),
        .ir_set      (ir_set),
        .ir_line     (ir_line),
        .ir_full     (ir_full),
        .ir_data     (ir_data),
        .ir_mask     (ir_mask),
        .beat1_valid (beat1_valid),
        .beat1_full  (beat1_full),
        .beat1_data  (beat1_data),
        .beat1_mask  (beat1_mask)
    );

    // Tag port
    wire [53:0] tag_rdata0;
    wire [53:0] tag_rdata1;
    wire [1:0]  tag_ce;
    wire        tag_we;
    wire [6:0]  tag_addr;
    wire [53:0] tag_wdata;
    wire        fwd_recent;
    wire [1:0]  fwd_macro;
    wire [4:0]  fwd_set;
    wire [53:0] fwd_pair;
    wire        dirty_req;
    wire        dirty_macro;
    wire [53:0] dirty_pair;
    wire        inst_wr_req;
    wire        inst_wr_macro;
    wire [4:0]  inst_wr_set;
    wire [53:0] inst_wr_pair;
    wire        inst_wr_grant;
    wire        inst_rd_req;
    wire [4:0]  inst_rd_set;
    wire        inst_rd_grant;
    wire        lk_rd_req;
    wire [4:0]  lk_rd_set;
    wire        lk_rd_grant;
    wire [4:0]  lk_set_q;

    dlc_slice_tag_port u_tag_port (
        .clk           (clk),
        .rst_n         (rst_n),
        .walk_active   (walk_active),
        .walk_set      (walk_set),
        .dirty_req     (dirty_req),
        .dirty_macro   (dirty_macro),
        .dirty_set     (lk_set_q),
        .dirty_pair    (dirty_pair),
        .inst_wr_req   (inst_wr_req),
        .inst_wr_macro (inst_wr_macro),
        .inst_wr_set   (inst_wr_set),
        .inst_wr_pair  (inst_wr_pair),
        .inst_wr_grant (inst_wr_grant),
        .inst_rd_req   (inst_rd_req),
        .inst_rd_set   (inst_rd_set),
        .inst_rd_grant (inst_rd_grant),
        .lk_rd_req     (lk_rd_req),
        .lk_rd_set     (lk_rd_set),
        .lk_rd_grant   (lk_rd_grant),
        .tag_ce        (tag_ce),
        .tag_we        (tag_we),
        .tag_addr      (tag_addr),
        .tag_wdata     (tag_wdata),
        .fwd_recent    (fwd_recent),
        .fwd_macro     (fwd_macro),
        .fwd_set       (fwd_set),
        .fwd_pair      (fwd_pair)
    );

    // Lookup pipeline
    wire [2:0]   slot_active;
    wire [14:0]  slot_sets;
    wire [3:0]   way_busy;
    wire         s2_valid;
    wire [4:0]   s2_set;
    wire         lk_hold;
    wire [1:0]   lk_way;
    wire         lk_sequence;
    wire [255:0] wd0_data;
    wire [31:0]  wd0_mask;
    wire         wd0_full;
    wire         wd1_valid;
    wire [255:0] wd1_data;
    wire [31:0]  wd1_mask;
    wire         wd1_full;
    wire         wd0_load;
    wire         release1;
    wire         merge_valid;
    wire         merge_beat;
    wire [2:0]   rsp_free;
    wire [1:0]   rsp_reserve;
    wire         pend_valid;
    wire         pend_write;
    wire         pend_last;
    wire [7:0]   lk_id_q;
    wire         op_valid;
    wire         op_write;
    wire         op_beat;
    wire [7:0]   op_row;
    wire         miss_req;
    wire         write_merged;
    wire         lk_write_q;
    wire [24:0]  lk_tag_q;
    wire [1:0]   lk_line_q;
    wire         miss_loaded;
    wire         hit_update;

    dlc_slice_lookup u_lookup (
        .clk             (clk),
        .rst_n           (rst_n),
        .slice_ready     (slice_ready),
        .ir_valid        (ir_valid),
        .ir_write        (ir_write),
        .ir_id           (ir_id),
        .ir_tag          (ir_tag),
        .ir_set          (ir_set),
        .ir_line         (ir_line),
        .ir_issue        (ir_issue),
        .rd_req          (lk_rd_req),
        .rd_set          (lk_rd_set),
        .rd_grant        (lk_rd_grant),
        .tag_rdata0      (tag_rdata0),
        .tag_rdata1      (tag_rdata1),
        .fwd_recent      (fwd_recent),
        .fwd_macro       (fwd_macro),
        .fwd_set         (fwd_set),
        .fwd_pair        (fwd_pair),
        .dirty_req       (dirty_req),
        .dirty_macro     (dirty_macro),
        .dirty_pair      (dirty_pair),
        .slot_active     (slot_active),
        .slot_sets       (slot_sets),
        .install_written (inst_wr_grant),
        .way_busy        (way_busy),
        .s2_valid        (s2_valid),
        .s2_set          (s2_set),
        .lk_hold         (lk_hold),
        .lk_set          (lk_set_q),
        .lk_way          (lk_way),
        .lk_sequence     (lk_sequence),
        .wd0_full        (wd0_full),
        .wd1_valid       (wd1_valid),
        .wd1_full        (wd1_full),
        .wd0_load        (wd0_load),
        .release1        (release1),
        .merge_valid     (merge_valid),
        .merge_beat      (merge_beat),
        .rsp_free        (rsp_free),
        .rsp_reserve     (rsp_reserve),
        .pend_valid      (pend_valid),
        .pend_write      (pend_write),
        .pend_last       (pend_last),
        .lk_id           (lk_id_q),
        .op_valid        (op_valid),
        .op_write        (op_write),
        .op_beat         (op_beat),
        .op_row          (op_row),
        .miss_req        (miss_req),
        .write_merged    (write_merged),
        .lk_write        (lk_write_q),
        .lk_tag          (lk_tag_q),
        .lk_line         (lk_line_q),
        .miss_loaded     (miss_loaded),
        .ans_valid       (ans_valid),
        .ans_retry       (ans_retry),
        .cfg_retry_wait  (cfg_retry_wait),
        .hit_update      (hit_update)
    );

    // Write data and masked-write merge
    wire [255:0] lk_read_data;

    dlc_slice_write_data u_write_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .wd0_load    (wd0_load),
        .ir_data     (ir_data),
        .ir_mask     (ir_mask),
        .ir_full     (ir_full),
        .beat1_valid (beat1_valid),
        .beat1_data  (beat1_data),
        .beat1_mask  (beat1_mask),
        .beat1_full  (beat1_full),
        .beat1_take  (beat1_take),
        .release1    (release1),
        .merge_valid (merge_valid),
        .merge_beat  (merge_beat),
        .read_data   (lk_read_data),
        .wd0_data    (wd0_data),
        .wd0_mask    (wd0_mask),
        .wd0_full    (wd0_full),
        .wd1_valid   (wd1_valid),
        .wd1_data    (wd1_data),
        .wd1_mask    (wd1_mask),
        .wd1_full    (wd1_full)
    );

    // Pseudo-LRU
    wire [4:0] plru_set;
    wire [1:0] plru_victim;
    wire [1:0] fill_way;

    dlc_slice_plru u_plru (
        .clk         (clk),
        .rst_n       (rst_n),
        .hit_update  (hit_update),
        .hit_set     (lk_set_q),
        .hit_way     (lk_way),
        .fill_update (inst_wr_grant),
        .fill_set    (inst_wr_set),
        .fill_way    (fill_way),
        .read_set    (plru_set),
        .victim_way  (plru_victim)
    );

    // Installs and evictions
    wire         inst_rd_valid;
    wire [1:0]   inst_rd_way;
    wire [7:0]   inst_rd_row;
    wire         inst_wr_valid;
    wire [1:0]   inst_wr_way;
    wire [7:0]   inst_wr_row;
    wire [255:0] ins_data_q;
    wire [255:0] evict_read_data;
    wire         grant_req;
    wire [3:0]   grant_entry;
    wire [24:0]  grant_tag;
    wire [4:0]   grant_set;
    wire         grant_evict;
    wire         grant_loaded;
    wire         evict_shift;
    wire [2:0]   evict_beat;
    wire [255:0] evict_head;

    dlc_slice_install u_install (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .slice_ready     (slice_ready),
        .off_valid       (off_valid),
        .off_entry       (off_entry),
        .off_tag         (off_tag),
        .off_set         (off_set),
        .off_dirty       (off_dirty),
        .ins_valid       (ins_valid),
        .ins_data        (ins_data),
        .ins_commit      (ins_commit),
        .s2_valid        (s2_valid),
        .s2_set          (s2_set),
        .lk_hold         (lk_hold),
        .lk_set          (lk_set_q),
        .lk_sequence     (lk_sequence),
        .lk_way          (lk_way),
        .write_merged    (write_merged),
        .merged_tag      (lk_tag_q),
        .rd_req          (inst_rd_req),
        .rd_set          (inst_rd_set),
        .rd_grant        (inst_rd_grant),
        .tag_rdata0      (tag_rdata0),
        .tag_rdata1      (tag_rdata1),
        .wr_req          (inst_wr_req),
        .wr_macro        (inst_wr_macro),
        .wr_set          (inst_wr_set),
        .wr_pair         (inst_wr_pair),
        .wr_grant        (inst_wr_grant),
        .plru_set        (plru_set),
        .plru_victim     (plru_victim),
        .fill_way        (fill_way),
        .way_busy        (way_busy),
        .slot_active_out (slot_active),
        .slot_sets       (slot_sets),
        .inst_rd_valid   (inst_rd_valid),
        .inst_rd_way     (inst_rd_way),
        .inst_rd_row     (inst_rd_row),
        .inst_wr_valid   (inst_wr_valid),
        .inst_wr_way     (inst_wr_way),
        .inst_wr_row     (inst_wr_row),
        .ins_data_q      (ins_data_q),
        .evict_read_data (evict_read_data),
        .grant_req       (grant_req),
        .grant_entry     (grant_entry),
        .grant_tag       (grant_tag),
        .grant_set       (grant_set),
        .grant_evict     (grant_evict),
        .grant_loaded    (grant_loaded),
        .evict_shift     (evict_shift),
        .evict_beat      (evict_beat),
        .evict_head      (evict_head)
    );

    // Data macro scheduling
    wire [1023:0] ram_rdata;
    wire [3:0]    ram_ce;
    wire [3:0]    ram_we;
    wire [31:0]   ram_addr;
    wire [1023:0] ram_wdata;

    dlc_slice_data_sched u_data_sched (
        .clk             (clk),
        .op_valid        (op_valid),
        .op_write        (op_write),
        .op_beat         (op_beat),
        .op_way          (lk_way),
        .op_row          (op_row),
        .wd0_data        (wd0_data),
        .wd1_data        (wd1_data),
        .inst_rd_valid   (inst_rd_valid),
        .inst_rd_way     (inst_rd_way),
        .inst_rd_row     (inst_rd_row),
        .inst_wr_valid   (inst_wr_valid),
        .inst_wr_way     (inst_wr_way),
        .inst_wr_row     (inst_wr_row),
        .ins_data        (ins_data_q),
        .ram_rdata       (ram_rdata),
        .ram_ce          (ram_ce),
        .ram_we          (ram_we),
        .ram_addr        (ram_addr),
        .ram_wdata       (ram_wdata),
        .lk_read_data    (lk_read_data),
        .evict_read_data (evict_read_data)
    );

    // Responses
    dlc_slice_response u_response (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .reserve    (rsp_reserve),
        .pend_valid (pend_valid),
        .pend_write (pend_write),
        .pend_last  (pend_last),
        .pend_id    (lk_id_q),
        .read_data  (lk_read_data),
        .free       (rsp_free),
        .rsp_valid  (rsp_valid),
        .rsp_ready  (rsp_ready),
        .rsp_id     (rsp_id),
        .rsp_write  (rsp_write),
        .rsp_last   (rsp_last),
        .rsp_data   (rsp_data)
    );

    // Up channel
    dlc_slice_up u_up (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .miss_req     (miss_req),
        .miss_write   (lk_write_q),
        .miss_id      (lk_id_q),
        .miss_tag     (lk_tag_q),
        .miss_set     (lk_set_q),
        .miss_line    (lk_line_q),
        .wd0_data     (wd0_data),
        .wd0_mask     (wd0_mask),
        .wd1_data     (wd1_data),
        .wd1_mask     (wd1_mask),
        .miss_loaded  (miss_loaded),
        .grant_req    (grant_req),
        .grant_entry  (grant_entry),
        .grant_tag    (grant_tag),
        .grant_set    (grant_set),
        .grant_evict  (grant_evict),
        .grant_loaded (grant_loaded),
        .evict_data   (evict_head),
        .evict_shift  (evict_shift),
        .evict_beat   (evict_beat),
        .up_valid     (up_valid),
        .up_ready     (up_ready),
        .up_kind      (up_kind),
        .up_tag       (up_tag),
        .up_set       (up_set),
        .up_line      (up_line),
        .up_id        (up_id),
        .up_entry     (up_entry),
        .up_data      (up_data),
        .up_mask      (up_mask),
        .up_last      (up_last)
    );

    // Data macros, two per way
    wire [9:0] bist_fail;
    wire [7:0] bist_fail_addr [0:9];
    genvar     macro;

    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_data_ram
            dlc_data_ram u_data_ram (
                .clk              (clk),
                .rst_n            (rst_n),
                .ce               (ram_ce[macro / 2]),
                .we               (ram_we[macro / 2]),
                .addr             (ram_addr[8*(macro / 2) +: 8]),
                .wdata            (ram_wdata[128*macro +: 128]),
                .rdata            (ram_rdata[128*macro +: 128]),
                .bist_active      (bist_active),
                .bist_read        (bist_read),
                .bist_write       (bist_write),
                .bist_addr        (bist_addr),
                .bist_data        (bist_data),
                .bist_start       (bist_start),
                .bist_check       (bist_check),
                .bist_expect      (bist_expect),
                .bist_expect_addr (bist_expect_addr),
                .bist_fail        (bist_fail[macro]),
                .bist_fail_addr   (bist_fail_addr[macro])
            );
        end
    endgenerate

    // Tag macros, two ways each
    dlc_tag_ram u_tag_ram0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .ce               (tag_ce[0]),
        .we               (tag_we),
        .addr             (tag_addr),
        .wdata            (tag_wdata),
        .rdata            (tag_rdata0),
        .bist_active      (bist_active),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_start       (bist_start),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_expect_addr (bist_expect_addr),
        .bist_fail        (bist_fail[8]),
        .bist_fail_addr   (bist_fail_addr[8])
    );

    dlc_tag_ram u_tag_ram1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .ce               (tag_ce[1]),
        .we               (tag_we),
        .addr             (tag_addr),
        .wdata            (tag_wdata),
        .rdata            (tag_rdata1),
        .bist_active      (bist_active),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_start       (bist_start),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_expect_addr (bist_expect_addr),
        .bist_fail        (bist_fail[9]),
        .bist_fail_addr   (bist_fail_addr[9])
    );

    // BIST results
    generate
        for (macro = 0; macro < 10; macro = macro + 1) begin : g_result
            assign bist_result[9*macro +: 9] = {bist_fail[macro], bist_fail_addr[macro]};
        end
    endgenerate

endmodule
