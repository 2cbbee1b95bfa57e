# model-checker proofs of surviving mutants

set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root scripts mutant_sources.tcl]

# A proof adds to a copy of one module a shadow of what the mutant changes and asserts that it agrees with the
# design wherever the design reads it. SymbiYosys and ABC's PDR prove it, because the equivalence checker ends
# INCONCLUSIVE on these.

set proofs [dict create]

# Mutant 20 (dlc_top): capture_ir also rises in Update-DR and loads ir_shift there. ir_shift is read only
# in Shift-IR (tap_tdo) and Update-IR (the instruction), and every path from Update-DR to those passes
# Capture-IR, which loads it in both.
dict set proofs tap_20 {
    expect pass top dlc_tap_fsm clock tck reset trst_n
    files {rtl/common/dlc_tap_fsm.v rtl/common/dlc_async_flop.v}
    insert {rtl/common/dlc_tap_fsm.v {
    // mutant 20: ir_shift differs from Update-DR to the next Capture-IR
    reg ir_apart = 1'b1;

    always @(posedge tck) begin
        if (state == UPDATE_DR) begin
            ir_apart <= 1'b1;
        end else if (state == CAPTURE_IR) begin
            ir_apart <= 1'b0;
        end
    end

    always @(*) begin
        if (proof_started) assert (!(ir_apart && (shift_ir || update_ir)));
    end
}}
}

# With state[0] stuck at 0 instead, capture_ir also rises in Shift-IR, where ir_shift is read.
dict set proofs tap_bad {
    expect fail top dlc_tap_fsm clock tck reset trst_n
    files {rtl/common/dlc_tap_fsm.v rtl/common/dlc_async_flop.v}
    insert {rtl/common/dlc_tap_fsm.v {
    reg ir_apart = 1'b1;

    always @(posedge tck) begin
        if (state == SHIFT_IR) begin
            ir_apart <= 1'b1;
        end else if (state == CAPTURE_IR) begin
            ir_apart <= 1'b0;
        end
    end

    always @(*) begin
        if (proof_started) assert (!(ir_apart && (shift_ir || update_ir)));
    end
}}
}

# Mutant 13 (dlc_slice): up_entry[3] flips at every EVICT transfer. The top's receiver keeps the entry
# of every transfer but reads it only at the head of a GRANT (grant_entry under grant_taken).
dict set proofs up_13 {
    hold {scan_en 0} expect pass top dlc_slice_up clock clk reset rst_n
    files {rtl/slice/dlc_slice_up.v rtl/common/dlc_clock_gate.v}
    insert {rtl/slice/dlc_slice_up.v {
    // mutant 13: the entry as the mutant holds it
    reg [3:0] mutant_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            mutant_entry <= 4'd0;
        end else if (send_evict) begin
            mutant_entry <= {~mutant_entry[3], mutant_entry[2:0]};
        end else if (~send_beat1 & ~send_miss & send_grant) begin
            mutant_entry <= grant_entry;
        end
    end

    always @(*) begin
        if (proof_started && up_valid && (up_kind == KIND_GRANT)) assert (mutant_entry == up_entry);
    end
}}
}

# The same bit flipped at the GRANT instead names another entry.
dict set proofs up_bad {
    hold {scan_en 0} expect fail top dlc_slice_up clock clk reset rst_n
    files {rtl/slice/dlc_slice_up.v rtl/common/dlc_clock_gate.v}
    insert {rtl/slice/dlc_slice_up.v {
    reg [3:0] mutant_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            mutant_entry <= 4'd0;
        end else if (~send_evict & ~send_beat1 & ~send_miss & send_grant) begin
            mutant_entry <= grant_entry ^ 4'b1000;
        end
    end

    always @(*) begin
        if (proof_started && up_valid && (up_kind == KIND_GRANT)) assert (mutant_entry == up_entry);
    end
}}
}

# Mutant 108 (dlc_top, in slice 1): the response output register loads whenever it is free, also with
# nothing to load. Its value then differs only while rsp_valid is low, and the response merge reads a
# slice's beat only with its valid (merge_grant proves that the merge grants one source at a time).
dict set proofs response_108 {
    hold {scan_en 0} expect pass top dlc_slice_response clock clk reset rst_n
    files {rtl/slice/dlc_slice_response.v rtl/common/dlc_clock_gate.v}
    insert {rtl/slice/dlc_slice_response.v {
    // mutant 108: the output register as the mutant loads it
    reg  [7:0]   mutant_id;
    reg          mutant_write;
    reg          mutant_last;
    reg  [255:0] mutant_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            mutant_id <= 8'd0;
            mutant_write <= 1'b0;
            mutant_last <= 1'b0;
        end else if (output_free) begin
            mutant_id <= skid_pop ? skid_head_entry[265:258] : beat_id;
            mutant_write <= skid_pop ? skid_head_entry[257] : beat_write;
            mutant_last <= skid_pop ? skid_head_entry[256] : beat_last;
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            mutant_data <= skid_pop ? skid_head_entry[255:0] : beat_data;
        end
    end

    always @(*) begin
        if (proof_started && rsp_valid) begin
            assert ({mutant_id, mutant_write, mutant_last, mutant_data} == {rsp_id, rsp_write, rsp_last, rsp_data});
        end
    end
}}
}

# Loading whenever the register is free or not would overwrite a beat that waits for rsp_ready.
dict set proofs response_bad {
    hold {scan_en 0} expect fail top dlc_slice_response clock clk reset rst_n
    files {rtl/slice/dlc_slice_response.v rtl/common/dlc_clock_gate.v}
    insert {rtl/slice/dlc_slice_response.v {
    reg  [7:0]   mutant_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            mutant_id <= 8'd0;
        end else begin
            mutant_id <= skid_pop ? skid_head_entry[265:258] : beat_id;
        end
    end

    always @(*) begin
        if (proof_started && rsp_valid) assert (mutant_id == rsp_id);
    end
}}
}

dict set proofs merge_grant {
    hold {scan_en 0} expect pass top dlc_response_merge clock clk reset rst_n
    files {rtl/top/dlc_response_merge.v rtl/common/dlc_clock_gate.v}
    insert {rtl/top/dlc_response_merge.v {
    // one source granted at a time, so push_beat holds the granted source's beat alone
    always @(*) begin
        if (proof_started) assert ((grant & (grant - 6'd1)) == 6'd0);
    end
}}
}

# With every waiting slice granted at once instead of the round-robin's pick, two slices' beats meet in
# push_beat.
dict set proofs merge_bad [dict replace [dict get $proofs merge_grant] expect fail edits {
    {rtl/top/dlc_response_merge.v
     "            grant_next = {2'b00, slice_pick};"
     "            grant_next = {2'b00, slice_candidate};"}
}]

# Mutant 101 (dlc_top, in receiver 2): write_line loads the head's line in every cycle but the one that
# acknowledges a merged write. The merged write's beats are read with write_line only while they stand at
# the head, and the slice sends beat 1 right behind beat 0, so the head's line is the write's from the cycle
# before the acknowledge until beat 1 is taken. The unit is the slice's sender and the top's receiver. The
# matcher, staging port, install streamer and write-back queue are replaced by their handshake rules.
dict set proofs receiver_101 {
    hold {scan_en 0} expect pass top up_unit clock clk reset rst_n
    files {rtl/slice/dlc_slice_up.v rtl/top/dlc_up_receiver.v rtl/common/dlc_clock_gate.v}
    unit {
module up_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         miss_req,
    input  wire         miss_write,
    input  wire [7:0]   miss_id,
    input  wire [24:0]  miss_tag,
    input  wire [4:0]   miss_set,
    input  wire [1:0]   miss_line,
    input  wire [255:0] wd0_data,
    input  wire [31:0]  wd0_mask,
    input  wire [255:0] wd1_data,
    input  wire [31:0]  wd1_mask,
    input  wire         grant_req,
    input  wire [3:0]   grant_entry,
    input  wire [24:0]  grant_tag,
    input  wire [4:0]   grant_set,
    input  wire         grant_evict,
    input  wire [255:0] evict_data,
    input  wire         miss_taken,
    input  wire         answer_valid,
    input  wire         answer_retry,
    input  wire [2:0]   answer_entry,
    input  wire         grant_taken,
    input  wire         write_taken,
    input  wire         evict_taken,
    output wire         miss_request,
    output wire         grant_request,
    output wire [3:0]   head_entry,
    output wire         write_request,
    output wire [6:0]   write_row,
    output wire         write_last,
    output wire [7:0]   write_id,
    output wire         evict_request,
    output wire         evict_first,
    output wire [31:0]  evict_group,
    output wire [255:0] head_data,
    output wire [31:0]  head_mask,
    output wire         receiver_miss_write,
    output wire [31:0]  miss_group,
    output wire [1:0]   receiver_miss_line,
    output wire [7:0]   receiver_miss_id
);
    wire         up_valid;
    wire         up_ready;
    wire [2:0]   up_kind;
    wire [24:0]  up_tag;
    wire [4:0]   up_set;
    wire [1:0]   up_line;
    wire [7:0]   up_id;
    wire [3:0]   up_entry;
    wire [255:0] up_data;
    wire [31:0]  up_mask;
    wire         up_last;

    dlc_slice_up u_up (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .miss_req (miss_req), .miss_write (miss_write),
        .miss_id (miss_id), .miss_tag (miss_tag), .miss_set (miss_set), .miss_line (miss_line),
        .wd0_data (wd0_data), .wd0_mask (wd0_mask), .wd1_data (wd1_data), .wd1_mask (wd1_mask),
        .miss_loaded (), .grant_req (grant_req), .grant_entry (grant_entry), .grant_tag (grant_tag),
        .grant_set (grant_set), .grant_evict (grant_evict), .grant_loaded (), .evict_data (evict_data),
        .evict_shift (), .evict_beat (), .up_valid (up_valid), .up_ready (up_ready), .up_kind (up_kind),
        .up_tag (up_tag), .up_set (up_set), .up_line (up_line), .up_id (up_id), .up_entry (up_entry),
        .up_data (up_data), .up_mask (up_mask), .up_last (up_last)
    );

    dlc_up_receiver #(
        .SLICE (2'd2)
    ) u_receiver (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .up_valid (up_valid), .up_ready (up_ready),
        .up_kind (up_kind), .up_tag (up_tag), .up_set (up_set), .up_line (up_line), .up_id (up_id),
        .up_entry (up_entry), .up_data (up_data), .up_mask (up_mask), .up_last (up_last),
        .miss_request (miss_request), .miss_write (receiver_miss_write), .miss_group (miss_group),
        .miss_line (receiver_miss_line), .miss_id (receiver_miss_id), .miss_taken (miss_taken),
        .answer_valid (answer_valid), .answer_retry (answer_retry), .answer_entry (answer_entry),
        .grant_request (grant_request), .grant_entry (head_entry), .grant_taken (grant_taken),
        .write_request (write_request), .write_row (write_row), .write_last (write_last), .write_id (write_id),
        .write_taken (write_taken), .evict_request (evict_request), .evict_first (evict_first),
        .evict_group (evict_group), .evict_taken (evict_taken), .head_data (head_data), .head_mask (head_mask)
    );
endmodule
}
    insert {rtl/top/dlc_up_receiver.v {
    // mutant 101: write_line as the mutant loads it
    reg [1:0] mutant_line;

    always @(posedge clk) begin
        if (!(answer_write & ~answer_retry)) begin
            mutant_line <= head_line;
        end
    end

    // the matcher answers two cycles after it takes a miss, and every unit takes only what is asked
    reg [1:0] taken_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_delay <= 2'b00;
        end else begin
            taken_delay <= {taken_delay[0], miss_taken};
        end
    end

    always @(*) begin
        assume (answer_valid == taken_delay[1]);
        assume (!miss_taken || miss_request);
        assume (!grant_taken || grant_request);
        assume (!write_taken || write_request);
        assume (!evict_taken || evict_request);
        if (proof_started && write_request) assert (mutant_line == write_line);
    end
}}
}

# With the enable moved to the last merged beat instead, write_line keeps the line of the write before.
dict set proofs receiver_bad [dict replace [dict get $proofs receiver_101] expect fail insert {rtl/top/dlc_up_receiver.v {
    reg [1:0] mutant_line;

    always @(posedge clk) begin
        if (write_taken & head_last) begin
            mutant_line <= head_line;
        end
    end

    reg [1:0] taken_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_delay <= 2'b00;
        end else begin
            taken_delay <= {taken_delay[0], miss_taken};
        end
    end

    always @(*) begin
        assume (answer_valid == taken_delay[1]);
        assume (!miss_taken || miss_request);
        assume (!grant_taken || grant_request);
        assume (!write_taken || write_request);
        assume (!evict_taken || evict_request);
        if (proof_started && write_request) assert (mutant_line == write_line);
    end
}}]

# The slice as it stands in the top: BIST starts only on a cache that has accepted no request since the
# core reset, and offers, install beats, commits and answers all follow lookups that the slice has taken.
set slice_files {
    rtl/common/dlc_async_flop.v rtl/common/dlc_bist_analyzer.v rtl/common/dlc_bist_ctrl.v
    rtl/common/dlc_clock_gate.v rtl/slice/dlc_data_ram.v rtl/slice/dlc_slice.v rtl/slice/dlc_slice_bist.v
    rtl/slice/dlc_slice_data_sched.v rtl/slice/dlc_slice_input.v rtl/slice/dlc_slice_install.v
    rtl/slice/dlc_slice_install_slot.v rtl/slice/dlc_slice_lookup.v rtl/slice/dlc_slice_plru.v
    rtl/slice/dlc_slice_response.v rtl/slice/dlc_slice_tag_port.v rtl/slice/dlc_slice_up.v
    rtl/slice/dlc_slice_walk.v rtl/slice/dlc_slice_write_data.v rtl/slice/dlc_tag_ram.v
}
set slice_environment {
    // the top's side of the slice ports
    reg lookup_seen;
    reg lookup_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_seen <= 1'b0;
            lookup_taken <= 1'b0;
        end else begin
            if (lk_valid) begin
                lookup_seen <= 1'b1;
            end
            if (lk_valid & lk_ready) begin
                lookup_taken <= 1'b1;
            end
        end
    end

    always @(*) begin
        if (lookup_seen | lk_valid) assume (!bist_run);
        if (!lookup_taken) assume (!off_valid && !ins_valid && !ins_commit && !ans_valid);
    end
}

# Mutant 106 (dlc_slice): a lookup's tag read is granted in a walk cycle with no write. That is the first
# cycle of a walk, after a core reset or a BIST run, and no lookup is waiting then.
dict set proofs tagport_106 [list hold {scan_en 0 test_mode 0} expect pass top dlc_slice \
    clock clk reset rst_n files $slice_files insert [list rtl/slice/dlc_slice.v $slice_environment \
    rtl/slice/dlc_slice_tag_port.v {
    // mutant 106: the read grant without ~walk_active
    always @(*) begin
        if (proof_started) assert (!(lk_rd_req & ~maintenance & ~write_now & walk_active));
    end
}]]

# Without the top's side, BIST may start while a request is parked, and its walk grants the parked rerun.
dict set proofs tagport_bad [dict replace [dict get $proofs tagport_106] expect fail insert \
    [lrange [dict get $proofs tagport_106 insert] 2 3]]

# Mutant 29 (dlc_slice): slot 2 reads out a ninth row. It would need bank 0 of the eviction buffer free,
# but bank 0 holds the slot's own first beat until its EVICT sends it, after its GRANT. The proof states
# how the buffer's banks follow the read-out and the EVICT beats, which makes the claim inductive. The
# slots' state and count and the sender's beat count are brought out to the install controller for it.
dict set proofs slot_29 [list hold {scan_en 0 test_mode 0} expect pass top dlc_slice \
    clock clk reset rst_n files $slice_files insert [list rtl/slice/dlc_slice.v $slice_environment \
    rtl/slice/dlc_slice_install_slot.v {
    assign proof_state = state;
    assign proof_count = count;

    // mutant 29: the read-out without ~count[3]
    always @(*) begin
        if (proof_started && (SLOT == 2)) assert (!((state == SLOT_READOUT) & count[3] & ~readout_block & bank_free));
    end
} rtl/slice/dlc_slice_up.v {
    assign proof_evict_left = evict_left;
} rtl/slice/dlc_slice_install.v {
    // banks read out and not yet sent are full, and an eviction's unsent beats are behind the read-out
    function banks_read(input [7:0] full, input [3:0] count, input pending);
        integer bank;
        begin
            banks_read = 1'b1;
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if ((bank + 1 < count) && !full[bank]) banks_read = 1'b0;
                if ((bank + 1 == count) && !full[bank] && !pending) banks_read = 1'b0;
            end
        end
    endfunction

    function banks_unsent(input [7:0] full, input [3:0] left);
        integer bank;
        begin
            banks_unsent = 1'b1;
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if ((bank + left >= 8) && (left != 4'd0) && !full[bank]) banks_unsent = 1'b0;
            end
        end
    endfunction

    genvar proof_slot;

    generate
        for (proof_slot = 0; proof_slot < 3; proof_slot = proof_slot + 1) begin : g_proof
            wire [3:0] count = proof_count[proof_slot];
            wire       reading = (proof_state[proof_slot] == 3'd4);
            wire       granting = (proof_state[proof_slot] == 3'd5) & slot_victim_dirty[proof_slot];

            always @(*) begin
                if (proof_started && reading) begin
                    assert (count <= 4'd8);
                    assert (proof_evict_left + count <= 5'd8);
                    assert (banks_read(bank_full, count, readout_pending));
                    assert (!readout_pending || ((count != 4'd0) && (readout_bank == count[2:0] - 3'd1)));
                end
                if (proof_started && granting) assert ((proof_evict_left == 4'd0) && (bank_full == 8'hff));
            end
        end
    endgenerate

    always @(*) begin
        if (proof_started) begin
            assert (proof_evict_left <= 4'd8);
            assert (banks_unsent(bank_full, proof_evict_left));
            assert ((slot_before_grant & (slot_before_grant - 3'd1)) == 3'd0);
            assert (!readout_pending || (proof_state[0] == 3'd4) || (proof_state[1] == 3'd4) || (proof_state[2] == 3'd4));
        end
    end
}] edits {
    {rtl/slice/dlc_slice_install_slot.v "module dlc_slice_install_slot (" "module dlc_slice_install_slot #(parameter SLOT = 0) ("}
    {rtl/slice/dlc_slice_install_slot.v "    output wire \[53:0\]  wr_pair\n);" "    output wire \[53:0\]  wr_pair,\n    output wire \[2:0\]   proof_state,\n    output wire \[3:0\]   proof_count\n);"}
    {rtl/slice/dlc_slice_install.v "            dlc_slice_install_slot u_slot (" "            dlc_slice_install_slot #(.SLOT (slot)) u_slot ("}
    {rtl/slice/dlc_slice_install.v "                .wr_pair       (slot_wr_pair\[slot\])\n            );" "                .wr_pair       (slot_wr_pair\[slot\]),\n                .proof_state   (proof_state\[slot\]),\n                .proof_count   (proof_count\[slot\])\n            );"}
    {rtl/slice/dlc_slice_install.v "    // Port capture\n" "    wire \[2:0\]   proof_state \[0:2\];\n    wire \[3:0\]   proof_count \[0:2\];\n\n    // Port capture\n"}
    {rtl/slice/dlc_slice_install.v "    output wire \[255:0\] evict_head\n);" "    output wire \[255:0\] evict_head,\n    input  wire \[3:0\]   proof_evict_left\n);"}
    {rtl/slice/dlc_slice_up.v "    output reg          up_last\n);" "    output reg          up_last,\n    output wire \[3:0\]   proof_evict_left\n);"}
    {rtl/slice/dlc_slice.v "    dlc_slice_install u_install (" "    wire \[3:0\] proof_evict_left;\n\n    dlc_slice_install u_install ("}
    {rtl/slice/dlc_slice.v "        .evict_head      (evict_head)\n    );" "        .evict_head      (evict_head),\n        .proof_evict_left (proof_evict_left)\n    );"}
    {rtl/slice/dlc_slice.v "        .up_last      (up_last)\n    );" "        .up_last      (up_last),\n        .proof_evict_left (proof_evict_left)\n    );"}
}]

# With ~readout_block stuck at 1 instead, a read-out row meets an install beat on the same way.
dict set proofs slot_bad [dict replace [dict get $proofs slot_29] expect fail insert \
    [lreplace [dict get $proofs slot_29 insert] 3 3 {
    assign proof_state = state;
    assign proof_count = count;

    always @(*) begin
        if (proof_started && (SLOT == 2)) assert (!((state == SLOT_READOUT) & ~count[3] & readout_block & bank_free));
    end
}]]

# Mutant 7 (dlc_slice): once BIST is done and while bist_run stays high, the controller turns active again
# for a cycle and drains again, every seven cycles. It then finds the march at its end, so it reads and
# writes nothing, and only the macros' inputs move while their enables are low. bist_7 follows the mutant's
# active, draining and drain count beside the controller and shows that nothing else moves while they
# differ, which is only while done is high. bist_7_slice shows that the slice's own accesses hold every
# macro enable low then, because no lookup has been taken since the core reset and the walk is stopped.
dict set proofs bist_7 {
    expect pass top dlc_bist_ctrl clock clk reset rst_n
    files {rtl/common/dlc_bist_ctrl.v}
    insert {rtl/common/dlc_bist_ctrl.v {
    // mutant 7: the controller's sequence as the mutant runs it
    reg       mutant_active;
    reg       mutant_draining;
    reg [2:0] mutant_drain_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            mutant_active <= 1'b0;
            mutant_draining <= 1'b0;
            mutant_drain_count <= 3'd0;
        end else if (!run) begin
            mutant_active <= 1'b0;
            mutant_draining <= 1'b0;
        end else if (mutant_active) begin
            if (march_end) begin
                mutant_active <= 1'b0;
                mutant_draining <= 1'b1;
                mutant_drain_count <= DRAIN_CYCLES;
            end
        end else if (mutant_draining) begin
            mutant_drain_count <= mutant_drain_count - 3'd1;
            if (mutant_drain_count == 3'd1) begin
                mutant_draining <= 1'b0;
            end
        end else begin
            mutant_active <= 1'b1;
        end
    end

    wire apart = (mutant_active != active) | (mutant_draining != draining);

    // The shadow leaves out the march's own registers and done, which the mutant does not move while it
    // differs. Once the march has ended it stands at its last address until run falls.
    always @(*) begin
        if (proof_started && apart) assert (done && !active && !read && !write && (!mutant_active || march_end));
        if (proof_started && (done || draining)) assert (!active && !read && !write && (element == 3'd5) && (addr == ADDR_LAST));
    end
}}
}

dict set proofs bist_7_slice [list hold {scan_en 0 test_mode 0} expect pass top dlc_slice \
    clock clk reset rst_n files $slice_files insert [list rtl/slice/dlc_slice.v "$slice_environment
    // mutant 7: while done is high, no lookup has been taken since the core reset and no walk runs in this
    // cycle or ran in the last, and then no access of the slice's own reaches a macro
    reg walk_before;

    always @(posedge clk) begin
        walk_before <= walk_active;
    end

    always @(*) begin
        if (proof_started && bist_done) assert (!lookup_taken && !walk_active && !walk_before);
        if (proof_started && !lookup_taken && !walk_active && !walk_before) assert ((ram_ce == 4'd0) && (tag_ce == 2'd0));
    end
"]]

# With active no longer cleared when run falls instead, a run that ends in mid-march leaves the controller
# active, and the macros stay on the BIST side while the slice uses them.
lassign [dict get $proofs bist_7 insert] bist_file bist_shadow
set kept_active "end else if (!run) begin\n            mutant_active <= 1'b0;\n"
if {[string first $kept_active $bist_shadow] < 0} {
    error "bist_bad: the clearing of mutant_active on a falling run is not in bist_7's shadow"
}
dict set proofs bist_bad [dict replace [dict get $proofs bist_7] expect fail insert \
    [list $bist_file [string map [list $kept_active "end else if (!run) begin\n"] $bist_shadow]]]

# The same mutant as bist_bad on the whole slice. Its controller stays active from a run that ends in
# mid-march until the next run, and so during the walk that follows.
dict set proofs bist_slice_bad [dict replace [dict get $proofs bist_7_slice] expect fail insert \
    [list rtl/slice/dlc_slice.v "$slice_environment
    reg walk_before;
    reg active_held;

    always @(posedge clk) begin
        walk_before <= walk_active;
    end

    always @(posedge clk) begin
        if (!rst_n || bist_run_q) begin
            active_held <= 1'b0;
        end else if (bist_active) begin
            active_held <= 1'b1;
        end
    end

    always @(*) begin
        if (proof_started && (bist_done || active_held)) assert (!lookup_taken && !walk_active && !walk_before);
        if (proof_started && !lookup_taken && !walk_active && !walk_before) assert ((ram_ce == 4'd0) && (tag_ce == 2'd0));
    end
"]]

# Mutant 11 (dlc_slice): the analyzer of data macro 3 clears its fail bit and first failing address at a start
# but no longer at a core reset. They then differ from the design's only from a core reset to the next start.
# The top reads a slice's results only while its done is high and in the cycle after (the sequencer's fail
# flags and result copy at the end of a run), and done rises only after a start. Every analyzer of the slice
# carries the mutant's result beside its own, and the claim is made for all ten. It needs none of the top's
# side. How done follows the start is asserted beside the claim, because without it PDR counts through the
# march one frame at a time and had not closed after 35 minutes.
set result_shadow {
    // mutant 11: the result as the mutant keeps it, cleared by a start alone
    reg                  mutant_fail;
    reg [ADDR_WIDTH-1:0] mutant_fail_addr;

    always @(posedge clk) begin
        if (start) begin
            mutant_fail <= 1'b0;
            mutant_fail_addr <= {ADDR_WIDTH{1'b0}};
        end else if (check_stage && (|mismatch_stage) && !mutant_fail) begin
            mutant_fail <= 1'b1;
            mutant_fail_addr <= addr_stage;
        end
    end

    assign proof_apart = ({mutant_fail, mutant_fail_addr} != {fail, first_fail_addr});
}

set result_read {
    // a start since the last core reset, and the top's reads of bist_result
    reg started;
    reg run_before;
    reg done_before;

    always @(posedge clk) begin
        if (bist_start) begin
            started <= 1'b1;
        end else if (!rst_n) begin
            started <= 1'b0;
        end
    end

    always @(posedge clk) begin
        run_before <= rst_n & bist_run_q;
        done_before <= rst_n & bist_done;
    end

    always @(*) begin
        if (proof_started && started) assert (proof_apart == 10'd0);
        if (proof_started && bist_run_q && !run_before) assert (bist_start);
        if (proof_started && bist_done) assert (run_before);
        if (proof_started && (run_before || done_before)) assert (started);
        if (proof_started && (bist_done || done_before)) assert (proof_apart == 10'd0);
    end
}

dict set proofs result_11 [list hold {scan_en 0 test_mode 0} expect pass top dlc_slice \
    clock clk reset rst_n files $slice_files insert [list rtl/slice/dlc_slice.v $result_read \
    rtl/common/dlc_bist_analyzer.v $result_shadow] edits {
    {rtl/common/dlc_bist_analyzer.v "    output reg \[ADDR_WIDTH-1:0\] first_fail_addr\n);" "    output reg \[ADDR_WIDTH-1:0\] first_fail_addr,\n    output wire                 proof_apart\n);"}
    {rtl/slice/dlc_data_ram.v "    output wire \[7:0\]   bist_fail_addr\n);" "    output wire \[7:0\]   bist_fail_addr,\n    output wire         proof_apart\n);"}
    {rtl/slice/dlc_data_ram.v "        .first_fail_addr (bist_fail_addr)\n    );" "        .first_fail_addr (bist_fail_addr),\n        .proof_apart     (proof_apart)\n    );"}
    {rtl/slice/dlc_tag_ram.v "    output wire \[7:0\]  bist_fail_addr\n);" "    output wire \[7:0\]  bist_fail_addr,\n    output wire        proof_apart\n);"}
    {rtl/slice/dlc_tag_ram.v "        .first_fail_addr (bist_fail_addr)\n    );" "        .first_fail_addr (bist_fail_addr),\n        .proof_apart     (proof_apart)\n    );"}
    {rtl/slice/dlc_slice.v "    wire \[9:0\] bist_fail;\n" "    wire \[9:0\] bist_fail;\n    wire \[9:0\] proof_apart;\n"}
    {rtl/slice/dlc_slice.v "                .bist_fail_addr   (bist_fail_addr\[macro\])\n            );" "                .bist_fail_addr   (bist_fail_addr\[macro\]),\n                .proof_apart      (proof_apart\[macro\])\n            );"}
    {rtl/slice/dlc_slice.v "        .bist_fail_addr   (bist_fail_addr\[8\])\n    );" "        .bist_fail_addr   (bist_fail_addr\[8\]),\n        .proof_apart      (proof_apart\[8\])\n    );"}
    {rtl/slice/dlc_slice.v "        .bist_fail_addr   (bist_fail_addr\[9\])\n    );" "        .bist_fail_addr   (bist_fail_addr\[9\]),\n        .proof_apart      (proof_apart\[9\])\n    );"}
}]

# With the clear at a start lost as well, a failure from an earlier run or from power-up stays in the result
# that the next run's end reads.
set cleared_at_start "        if (start) begin\n            mutant_fail <= 1'b0;\n            mutant_fail_addr <= {ADDR_WIDTH{1'b0}};\n        end else if"
if {[string first $cleared_at_start $result_shadow] < 0} {
    error "result_bad: the clearing of the mutant's result at a start is not in result_11's shadow"
}
dict set proofs result_bad [dict replace [dict get $proofs result_11] expect fail insert \
    [list rtl/slice/dlc_slice.v $result_read rtl/common/dlc_bist_analyzer.v \
    [string map [list $cleared_at_start "        if"] $result_shadow]]]

# Mutant 100 (dlc_slice): slot 1 decides between read-out and grant on the valid bit of way 2 or 3 where
# the design takes that of its victim. Both read the row in the same cycle, and they differ only for a victim
# that is dirty and not valid. tag_rule_100 shows that no tag word is written dirty and not valid, and
# slot_100 that the decision is the same while every word that the slice reads keeps that rule.
set dirty_valid {
    function dirty_valid(input [63:0] row);
        begin
            dirty_valid = (row[1] | ~row[0]) & (row[28] | ~row[27]);
        end
    endfunction
}

set tag_read_rule {
    // the slice's read data, in the cycle after the read
    reg       read_before;
    reg [6:0] read_row;

    always @(posedge clk) begin
        read_before <= macro_ce & ~macro_we & ~bist_active;
        read_row <= macro_addr;
    end

    always @(*) begin
        if (read_before) assume (dirty_valid(macro_rdata));
    end
}

# A write hit takes its row from the forwarding register when the write ahead of it was to the same row, and
# sets the dirty bit of the way that it found valid in its own read. That holds only if two reads of a row
# agree, so one row of each macro keeps its valid and dirty bits as written, while its tags and the other rows
# read any data. The claim is made for that row alone, which may be any row, and the row starts unknown. A
# lookup's compare also assumes that a group is in at most one way of its set, which the pipeline model
# checks, because two ways that both hit would name a third.
set kept_row {
    (* anyconst *) reg [6:0] tracked_row;
    reg [3:0] tracked_bits;
    reg       tracked_written = 1'b0;

    always @(posedge clk) begin
        if (macro_ce & macro_we & (macro_addr == tracked_row)) begin
            tracked_bits <= {macro_wdata[28:27], macro_wdata[1:0]};
            tracked_written <= tracked_written | proof_started;
        end
    end

    always @(*) begin
        if (read_before && (read_row == tracked_row)) assume ({macro_rdata[28:27], macro_rdata[1:0]} == tracked_bits);
    end

    // mutant 100: every word written, by the slice or by BIST, and no row read by the slice before it is written
    always @(*) begin
        if (proof_started && macro_ce && macro_we && (macro_addr == tracked_row)) assert (dirty_valid(macro_wdata));
        if (proof_started && macro_ce && !macro_we && !bist_active && (macro_addr == tracked_row)) assert (tracked_written);
        if (proof_started && tracked_written) assert (dirty_valid({35'd0, tracked_bits[3:2], 25'd0, tracked_bits[1:0]}));
    end

    assign proof_row = tracked_row;
    assign proof_bits = tracked_bits;
    assign proof_read = read_before;
    assign proof_read_row = read_row;
}

set lookup_rows {
    // a group is in at most one way of its set
    always @(*) begin
        if (s2_valid) assume ((hit_vector & (hit_vector - 4'd1)) == 4'd0);
    end

    // a compared row is the one read, and at a write hit the macro still holds it
    wire [6:0] row_here = {2'b00, lk_set};
    wire       tracked_here = lk_way[1] ? (proof_row1 == row_here) : (proof_row0 == row_here);
    wire [3:0] held_bits = lk_way[1] ? proof_bits1 : proof_bits0;

    always @(*) begin
        if (proof_started && s2_valid) begin
            assert (proof_read0 && proof_read1 && (proof_read_row0 == {2'b00, s2_set}) && (proof_read_row1 == {2'b00, s2_set}));
        end
        if (proof_started && lk_new && (lk_state == LK_HIT)) begin
            assert (lk_way[0] ? hit_pair[28] : hit_pair[1]);
            assert (dirty_valid({10'd0, hit_pair}));
        end
        if (proof_started && lk_new && (lk_state == LK_HIT) && tracked_here) begin
            assert ({base_pair[28:27], base_pair[1:0]} == held_bits);
            assert ({hit_pair[28], hit_pair[1]} == {held_bits[3], held_bits[1]});
        end
    end
}

set slot_row {
    // the row read keeps the rule until the tag write
    always @(*) begin
        if (proof_started && (state >= SLOT_RESERVE)) assert (dirty_valid({10'd0, row[53:0]}) && dirty_valid({10'd0, row[107:54]}));
    end
}

dict set proofs tag_rule_100 [list hold {scan_en 0 test_mode 0} expect pass top dlc_slice \
    clock clk reset rst_n files $slice_files insert [list rtl/slice/dlc_slice.v $slice_environment \
    rtl/slice/dlc_tag_ram.v "$dirty_valid$tag_read_rule$kept_row" \
    rtl/slice/dlc_slice_lookup.v "$dirty_valid$lookup_rows" rtl/slice/dlc_slice_install_slot.v "$dirty_valid$slot_row"] edits {
    {rtl/slice/dlc_tag_ram.v "    output wire \[7:0\]  bist_fail_addr\n);" "    output wire \[7:0\]  bist_fail_addr,\n    output wire \[6:0\]  proof_row,\n    output wire \[3:0\]  proof_bits,\n    output wire        proof_read,\n    output wire \[6:0\]  proof_read_row\n);"}
    {rtl/slice/dlc_slice_lookup.v "    output wire         hit_update\n);" "    output wire         hit_update,\n    input  wire \[6:0\]   proof_row0,\n    input  wire \[3:0\]   proof_bits0,\n    input  wire         proof_read0,\n    input  wire \[6:0\]   proof_read_row0,\n    input  wire \[6:0\]   proof_row1,\n    input  wire \[3:0\]   proof_bits1,\n    input  wire         proof_read1,\n    input  wire \[6:0\]   proof_read_row1\n);"}
    {rtl/slice/dlc_slice.v "    dlc_slice_lookup u_lookup (" "    wire \[6:0\] proof_row0;\n    wire \[3:0\] proof_bits0;\n    wire       proof_read0;\n    wire \[6:0\] proof_read_row0;\n    wire \[6:0\] proof_row1;\n    wire \[3:0\] proof_bits1;\n    wire       proof_read1;\n    wire \[6:0\] proof_read_row1;\n\n    dlc_slice_lookup u_lookup ("}
    {rtl/slice/dlc_slice.v "        .hit_update      (hit_update)\n    );" "        .hit_update      (hit_update),\n        .proof_row0 (proof_row0), .proof_bits0 (proof_bits0), .proof_read0 (proof_read0), .proof_read_row0 (proof_read_row0),\n        .proof_row1 (proof_row1), .proof_bits1 (proof_bits1), .proof_read1 (proof_read1), .proof_read_row1 (proof_read_row1)\n    );"}
    {rtl/slice/dlc_slice.v "        .bist_fail_addr   (bist_fail_addr\[8\])\n    );" "        .bist_fail_addr   (bist_fail_addr\[8\]),\n        .proof_row (proof_row0), .proof_bits (proof_bits0), .proof_read (proof_read0), .proof_read_row (proof_read_row0)\n    );"}
    {rtl/slice/dlc_slice.v "        .bist_fail_addr   (bist_fail_addr\[9\])\n    );" "        .bist_fail_addr   (bist_fail_addr\[9\]),\n        .proof_row (proof_row1), .proof_bits (proof_bits1), .proof_read (proof_read1), .proof_read_row (proof_read_row1)\n    );"}
}]

# A write hit that sets the dirty bit of the other way of its pair, which may be invalid. The tracked row
# needs an install before it can hit, so the counterexample is about 55 cycles long.
dict set proofs tag_rule_bad [dict replace [dict get $proofs tag_rule_100] expect fail depth 60 edits [linsert \
    [dict get $proofs tag_rule_100 edits] end {rtl/slice/dlc_slice_lookup.v
     "    assign dirty_pair = lk_way\[0\] ? {base_pair\[53:28\], 1'b1, base_pair\[26:0\]} : {base_pair\[53:1\], 1'b1};"
     "    assign dirty_pair = lk_way\[0\] ? {base_pair\[53:1\], 1'b1} : {base_pair\[53:28\], 1'b1, base_pair\[26:0\]};"}]]

set slot_decision {
    // mutant 100: the read-out decision, in every slot
    always @(*) begin
        if (proof_started && (state == SLOT_TAGWAIT)) begin
            assert ((read_valid_bits[choice | 2'd2] & read_dirty_bits[choice]) == (read_valid_bits[choice] & read_dirty_bits[choice]));
        end
    end
}
dict set proofs slot_100 [list hold {scan_en 0 test_mode 0} expect pass top dlc_slice \
    clock clk reset rst_n files $slice_files insert [list rtl/slice/dlc_slice.v $slice_environment \
    rtl/slice/dlc_tag_ram.v "$dirty_valid$tag_read_rule" rtl/slice/dlc_slice_install_slot.v $slot_decision]]

# With the dirty bit also taken from way 2 or 3, a slot whose victim is an invalid way 0 or 1 reads out
# the valid and dirty way above it.
set mutant_dirty "read_dirty_bits\[choice\]) == "
if {[string first $mutant_dirty $slot_decision] < 0} {
    error "choice_bad: the mutant's dirty bit is not in slot_100's claim"
}
dict set proofs choice_bad [dict replace [dict get $proofs slot_100] expect fail insert \
    [lreplace [dict get $proofs slot_100 insert] 5 5 \
    [string map [list $mutant_dirty "read_dirty_bits\[choice | 2'd2\]) == "] $slot_decision]]]

# helpers

proc insert_before_end {path text} {
    set channel [open $path]
    set source [read $channel]
    close $channel
    set at [string last "endmodule" $source]
    # reset held in first cycle
    set start {
    reg proof_started = 1'b0;

    always @(posedge CLOCK) begin
        proof_started <= 1'b1;
    end

    always @(*) begin
        if (!proof_started) assume (!RESET);
    end
}
    set source "[string range $source 0 [expr {$at - 1}]]$start$text\n[string range $source $at end]"
    set channel [open $path w]
    puts -nonewline $channel $source
    close $channel
}

# property proof

proc prove_property {name proof out} {
    global root
    set top [dict get $proof top]
    set files [dict get $proof files]
    copy_sources $out $files
    set edits {}
    if {[dict exists $proof edits]} {
        set edits [dict get $proof edits]
    }
    foreach edit $edits {
        lassign $edit file old new
        replace_once [file join $out mutant $file] $old $new
    }
    if {[dict exists $proof unit]} {
        set channel [open [file join $out mutant unit.v] w]
        puts $channel [dict get $proof unit]
        close $channel
        lappend files unit.v
    }
    # held inputs into the top's insert
    set first 1
    foreach {file text} [dict get $proof insert] {
        insert_before_end [file join $out mutant $file] $text
        replace_once [file join $out mutant $file] "posedge CLOCK" "posedge [dict get $proof clock]"
        replace_once [file join $out mutant $file] "assume (!RESET)" "assume (![dict get $proof reset])"
        if {$first && [dict exists $proof hold]} {
            set held [join [lmap {input value} [dict get $proof hold] {string cat "($input == 1'b$value)"}] " && "]
            replace_once [file join $out mutant $file] "    always @(*) begin\n        if (!proof_started)" \
                "    always @(*) begin\n        assume ($held);\n        if (!proof_started)"
        }
        set first 0
    }

    # kit cells: the clock gate stays a box, which clock_enables.py turns into flip-flop enables, and the
    # memories read any data, so a proof holds whatever they hold
    set cells [open [file join $out cells.v] w]
    puts $cells {(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, input RESETN, input SETN, input CLK);
    reg q;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) q <= 1'b0;
        else if (!SETN) q <= 1'b1;
        else q <= D;
    end

    assign QN = ~q;
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output reg [127:0] rd_out);
    (* anyseq *) wire [127:0] any_data;

    always @(posedge clk) begin
        rd_out <= any_data;
    end
endmodule
}
    puts $cells {
module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in,
                        output reg [63:0] rd_out);
    (* anyseq *) wire [63:0] any_data;

    always @(posedge clk) begin
        rd_out <= any_data;
    end
endmodule}
    close $cells

    set script [open [file join $out prepare.ys] w]
    puts $script "read_verilog -formal cells.v [join [lmap file $files {file join mutant $file}]]"
    puts $script "hierarchy -top $top"
    puts $script "proc"
    puts $script "flatten"
    puts $script "memory -nomap"
    puts $script "memory_map"
    puts $script "opt_clean"
    puts $script "write_json before.json"
    close $script

    set here [pwd]
    cd $out
    set failed [catch {
        exec yosys -q prepare.ys >& prepare.log
        exec python3 [file join $root scripts clock_enables.py] before.json model.json ICGx1_ASAP7_75t_R >& enables.log
    } message]
    cd $here
    if {$failed} {
        error "$name: the model was not built: $message"
    }

    # Reads past the end of an array become free values, which only widens what is checked. A bad twin whose
    # counterexample is long is searched by BMC to its depth, because PDR takes many minutes to find it.
    set mode "mode prove"
    set engine "abc pdr"
    if {[dict exists $proof depth]} {
        set mode "mode bmc\ndepth [dict get $proof depth]"
        set engine "abc bmc3"
    }
    set sby [open [file join $out proof.sby] w]
    puts $sby "\[options\]\n$mode\n\n\[engines\]\n$engine\n"
    puts $sby "\[script\]\nread_json model.json\nprep -top $top\ntechmap\nopt -fast\nsetundef -anyseq -undriven\nsetundef -anyseq\n"
    puts $sby "\[files\]\nmodel.json"
    close $sby

    cd $out
    catch {exec timeout 3600 sby -f proof.sby >& sby.log}
    cd $here
    set done [exec grep -h "DONE" [file join $out sby.log]]
    puts "$name: [regsub {^.*DONE } $done {}]"
    if {[string match "*DONE (PASS*" $done]} {
        return pass
    } elseif {[string match "*DONE (FAIL*" $done]} {
        return fail
    }
    return open
}

# main

lassign [start_proof $proofs $argv] name proof out
finish_proof $name $proof [prove_property $name $proof $out]
