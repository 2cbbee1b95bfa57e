// Install streamer. Grants from the slices enter a queue, one a cycle, and each granted entry's
// staging slot streams to its slice as beats 0 to 7. Beats of a line with an attached read are
// copied into the response merge as they pass, and a line with a second attached read is read once
// more after the eighth beat. An entry leaves with its ins_commit once every answer that the top
// made before its last read has been accepted at the response pins.
module dlc_install_streamer #(
    parameter DEPTH = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [3:0]          grant_request,
    input  wire [15:0]         grant_entry,
    output wire [3:0]          grant_taken,
    output wire [DEPTH-1:0]    granted_select,
    input  wire [32*DEPTH-1:0] entry_group,
    input  wire [4*DEPTH-1:0]  slot_valid,
    input  wire [8*DEPTH-1:0]  slot_line,
    input  wire [32*DEPTH-1:0] slot_id,
    input  wire [2:0]          copy_count,
    input  wire [5:0]          answers_made,
    input  wire [5:0]          answers_done,
    input  wire                answer_at_pins,
    input  wire                rsp_ready,
    output reg                 stage_read_enable,
    output wire [6:0]          stage_read_row,
    input  wire [255:0]        stage_read_data,
    output reg  [3:0]          ins_valid,
    output reg  [255:0]        ins_data,
    output reg  [3:0]          ins_commit,
    output wire                copy_push,
    output wire [255:0]        copy_data,
    output wire [7:0]          copy_id,
    output wire                copy_last,
    output wire [DEPTH-1:0]    freed_select
);

    localparam POINTER = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);
    localparam [POINTER-1:0] LAST = DEPTH[POINTER-1:0] - 1'b1;

    integer i;
    integer k;

    // Grant queue
    reg  [POINTER-1:0] queue [0:DEPTH-1];
    reg  [POINTER-1:0] read_ptr;
    reg  [POINTER-1:0] write_ptr;
    reg  [POINTER:0]   count;
    wire               push;
    wire               pop;
    wire [3:0]         push_entry;
    wire [POINTER-1:0] head;
    wire               head_valid;

    // Commits, oldest streamed first
    reg  [5:0]         marks [0:DEPTH-1];
    reg  [POINTER-1:0] mark_ptr;
    reg  [POINTER-1:0] commit_ptr;
    reg                marked_full;
    wire [POINTER-1:0] mark_next;
    wire               marked;
    wire               mark;
    wire [POINTER-1:0] commit_entry;
    reg  [1:0]         commit_slice;
    wire [5:0]         commit_gap;
    wire               commit_ready;
    wire               commit_on_accept;
    wire               commit;

    // Stream position
    reg  [2:0]         beat;
    reg                extra;
    reg                extra_half;
    reg  [3:0]         copied;
    reg                copy_active;
    reg  [1:0]         copy_slot;

    // Head entry
    reg  [3:0]         head_slots;
    reg  [7:0]         head_lines;
    reg  [31:0]        head_ids;
    reg  [1:0]         head_slice;

    reg  [3:0]         candidates;
    reg  [1:0]         first_candidate;
    wire [1:0]         main_line;
    wire               even;
    wire               copy_ready;
    wire [1:0]         copy_inflight;
    reg  [1:0]         slot;
    wire [1:0]         slot_line_now;
    wire [3:0]         slot_onehot;
    wire               need_copy;
    wire               pause;
    wire               issue;
    wire [2:0]         read_beat;
    wire [3:0]         copied_after;
    wire [3:0]         remaining_after;
    wire               entry_last;

    // Read pipeline
    reg  [POINTER+2:0] read_row;
    reg                read_ins;
    reg                read_copy;
    reg  [7:0]         read_copy_id;
    reg                read_entry_last;
    reg  [1:0]         read_slice;
    reg                data_valid;
    reg                data_ins;
    reg                data_copy;
    reg  [7:0]         data_copy_id;
    reg                data_copy_last;
    reg                data_entry_last;
    reg  [1:0]         data_slice;
    wire               ins_clk;
    wire [3:0]         data_onehot;

    // Grant pick, lowest slice first
    assign grant_taken[0] = grant_request[0];
    assign grant_taken[1] = grant_request[1] & ~grant_request[0];
    assign grant_taken[2] = grant_request[2] & ~(|grant_request[1:0]);
    assign grant_taken[3] = grant_request[3] & ~(|grant_request[2:0]);
    assign push = |grant_request;
    assign push_entry = ({4{grant_taken[0]}} & grant_entry[3:0]) | ({4{grant_taken[1]}} & grant_entry[7:4]) | ({4{grant_taken[2]}} & grant_entry[11:8]) | ({4{grant_taken[3]}} & grant_entry[15:12]);

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_select
            assign granted_select[e] = push & (push_entry == e);
            assign freed_select[e] = commit & (commit_entry == e);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= {POINTER{1'b0}};
            write_ptr <= {POINTER{1'b0}};
            count <= {(POINTER+1){1'b0}};
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == LAST) ? {POINTER{1'b0}} : write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == LAST) ? {POINTER{1'b0}} : read_ptr + 1'b1;
            end
            count <= count + push - pop;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            queue[write_ptr] <= push_entry[POINTER-1:0];
        end
    end

    assign head = queue[read_ptr];
    assign head_valid = (count != 0);

    // Every answer of an entry is made before its last read reaches the data stage, so the count of
    // answers made then is the mark that the accepted count must reach. The counts wrap, and the
    // gap stays within 32 because at most 8 answers are outstanding and at most DEPTH commits wait.
    assign mark = data_valid & data_entry_last;
    assign mark_next = (mark_ptr == LAST) ? {POINTER{1'b0}} : mark_ptr + 1'b1;
    assign marked = (mark_ptr != commit_ptr) | marked_full;
    assign commit_entry = queue[commit_ptr];
    assign commit_gap = marks[commit_ptr] - answers_done;
    assign commit_ready = marked & ((commit_gap == 6'd0) | commit_gap[5]);
    // A commit also goes out on the edge that accepts its last answer, because a cycle later would
    // stall a stream of installs to one slice whenever a group's last line was copied. This puts
    // rsp_ready two gates ahead of the commit registers.
    assign commit_on_accept = marked & (commit_gap == 6'd1) & answer_at_pins;
    assign commit = commit_ready | (commit_on_accept & rsp_ready);

    // Queued entries are distinct, so at most DEPTH wait and no mark comes while DEPTH do.
    always @(posedge clk) begin
        if (!rst_n) begin
            mark_ptr <= {POINTER{1'b0}};
            commit_ptr <= {POINTER{1'b0}};
            marked_full <= 1'b0;
        end else begin
            if (mark) begin
                mark_ptr <= mark_next;
            end
            if (commit) begin
                commit_ptr <= (commit_ptr == LAST) ? {POINTER{1'b0}} : commit_ptr + 1'b1;
                marked_full <= 1'b0;
            end else if (mark & (mark_next == commit_ptr)) begin
                marked_full <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (mark) begin
            marks[mark_ptr] <= answers_made;
        end
    end

    always @(*) begin
        commit_slice = 2'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            commit_slice = commit_slice | ({2{commit_entry == i[POINTER-1:0]}} & entry_group[32*i +: 2]);
        end
    end

    always @(*) begin
        head_slots = 4'b0;
        head_lines = 8'b0;
        head_ids = 32'b0;
        head_slice = 2'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            head_slots = head_slots | ({4{head == i[POINTER-1:0]}} & slot_valid[4*i +: 4]);
            head_lines = head_lines | ({8{head == i[POINTER-1:0]}} & slot_line[8*i +: 8]);
            head_ids = head_ids | ({32{head == i[POINTER-1:0]}} & slot_id[32*i +: 32]);
            head_slice = head_slice | ({2{head == i[POINTER-1:0]}} & entry_group[32*i +: 2]);
        end
    end

    // Next attached read to copy
    assign main_line = beat[2:1];
    assign even = ~beat[0];

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            candidates[k] = head_slots[k] & ~copied[k] & (extra | (head_lines[2*k +: 2] == main_line));
        end
        if (candidates[0]) begin
            first_candidate = 2'd0;
        end else if (candidates[1]) begin
            first_candidate = 2'd1;
        end else if (candidates[2]) begin
            first_candidate = 2'd2;
        end else begin
            first_candidate = 2'd3;
        end
        if (extra) begin
            slot = extra_half ? copy_slot : first_candidate;
        end else begin
            slot = even ? first_candidate : copy_slot;
        end
    end

    assign slot_line_now = head_lines[2*slot +: 2];
    assign slot_onehot = 4'b0001 << slot;
    // A copied line starts only when the response merge has room for both its beats, counting beats
    // still on their way from the macro, and otherwise the stream pauses.
    assign copy_inflight = {1'b0, stage_read_enable & read_copy} + {1'b0, data_valid & data_copy};
    assign copy_ready = ({1'b0, copy_count} + {2'b0, copy_inflight}) <= 4'd2;
    assign need_copy = extra | (even ? (|candidates) : copy_active);
    assign pause = need_copy & ~copy_ready & (extra ? ~extra_half : even);
    assign issue = head_valid & ~pause;
    assign read_beat = extra ? {slot_line_now, extra_half} : beat;
    assign copied_after = copied | (((extra & extra_half) | (~extra & ~even & copy_active)) ? slot_onehot : 4'b0);
    assign remaining_after = head_slots & ~copied_after;
    assign entry_last = (extra ? extra_half : (beat == 3'd7)) & (remaining_after == 4'b0);
    assign pop = issue & entry_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 3'd0;
            extra <= 1'b0;
            extra_half <= 1'b0;
            copied <= 4'b0;
            copy_active <= 1'b0;
        end else if (issue) begin
            if (entry_last) begin
                beat <= 3'd0;
                extra <= 1'b0;
                extra_half <= 1'b0;
                copied <= 4'b0;
                copy_active <= 1'b0;
            end else if (extra) begin
                extra_half <= ~extra_half;
                copied <= copied_after;
            end else begin
                beat <= beat + 3'd1;
                copied <= copied_after;
                copy_active <= even & need_copy;
                if (beat == 3'd7) begin
                    extra <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (issue & need_copy & (extra ? ~extra_half : even)) begin
            copy_slot <= slot;
        end
    end

    // Staging read pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_read_enable <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            stage_read_enable <= issue;
            data_valid <= stage_read_enable;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_row <= {head, read_beat};
            read_ins <= ~extra;
            read_copy <= need_copy;
            read_copy_id <= head_ids[8*slot +: 8];
            read_entry_last <= entry_last;
            read_slice <= head_slice;
        end
        if (stage_read_enable) begin
            data_ins <= read_ins;
            data_copy <= read_copy;
            data_copy_id <= read_copy_id;
            data_copy_last <= read_row[0];
            data_entry_last <= read_entry_last;
            data_slice <= read_slice;
        end
    end

    // Staging read row
    assign stage_read_row[POINTER+2:0] = read_row;

    generate
        if (POINTER < 4) begin : g_row_pad
            assign stage_read_row[6:POINTER+3] = {(4-POINTER){1'b0}};
        end
    endgenerate

    // Install port
    assign data_onehot = 4'b0001 << data_slice;

    always @(posedge clk) begin
        if (!rst_n) begin
            ins_valid <= 4'b0;
            ins_commit <= 4'b0;
        end else begin
            ins_valid <= {4{data_valid & data_ins}} & data_onehot;
            ins_commit <= {4{commit}} & (4'b0001 << commit_slice);
        end
    end

    dlc_clock_gate u_ins_gate (
        .clk         (clk),
        .enable      (data_valid & data_ins),
        .test_enable (scan_en),
        .gated_clk   (ins_clk)
    );

    always @(posedge ins_clk) begin
        ins_data <= stage_read_data;
    end

    assign copy_push = data_valid & data_copy;
    assign copy_data = stage_read_data;
    assign copy_id = data_copy_id;
    assign copy_last = data_copy_last;

endmodule
