// The install streamer takes the slices' grants into a queue, one a cycle, and streams each
// granted entry's staging slot to its slice as beats 0 to 7 on the ins port. The beats of a line
// with an attached read are copied into the response merge as they pass, and a line that a second
// read is attached to is read once more after the eighth beat. A copied line starts only when the
// response merge has room for both of its beats, counting beats still on their way from the macro,
// and otherwise the stream pauses. The cycle that carries the entry's last read also carries
// ins_commit and frees the entry.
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
    output reg                 stage_read_enable,
    output reg  [6:0]          stage_read_row,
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

    // grant queue
    reg  [3:0]         queue [0:DEPTH-1];
    reg  [POINTER-1:0] read_ptr;
    reg  [POINTER-1:0] write_ptr;
    reg  [POINTER:0]   count;
    wire               push;
    wire               pop;
    wire [3:0]         push_entry;
    wire [3:0]         head;
    wire               head_valid;

    // stream position
    reg  [2:0]         beat;
    reg                extra;
    reg                extra_half;
    reg  [3:0]         copied;
    reg                copy_active;
    reg  [1:0]         copy_slot;

    // head entry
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

    // read pipeline
    reg                read_ins;
    reg                read_copy;
    reg  [7:0]         read_copy_id;
    reg                read_copy_last;
    reg                read_entry_last;
    reg  [1:0]         read_slice;
    reg  [3:0]         read_entry;
    reg                data_valid;
    reg                data_ins;
    reg                data_copy;
    reg  [7:0]         data_copy_id;
    reg                data_copy_last;
    reg                data_entry_last;
    reg  [1:0]         data_slice;
    reg  [3:0]         data_entry;
    wire               ins_clk;
    wire [3:0]         data_onehot;

    // one grant a cycle, lowest slice first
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
            assign freed_select[e] = data_valid & data_entry_last & (data_entry == e);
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
            queue[write_ptr] <= push_entry;
        end
    end

    assign head = queue[read_ptr];
    assign head_valid = (count != 0);

    always @(*) begin
        head_slots = 4'b0;
        head_lines = 8'b0;
        head_ids = 32'b0;
        head_slice = 2'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            head_slots = head_slots | ({4{head == i[3:0]}} & slot_valid[4*i +: 4]);
            head_lines = head_lines | ({8{head == i[3:0]}} & slot_line[8*i +: 8]);
            head_ids = head_ids | ({32{head == i[3:0]}} & slot_id[32*i +: 32]);
            head_slice = head_slice | ({2{head == i[3:0]}} & entry_group[32*i +: 2]);
        end
    end

    // which attached read is copied next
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

    // staging read port and read pipeline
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
            stage_read_row <= {head, read_beat};
            read_ins <= ~extra;
            read_copy <= need_copy;
            read_copy_id <= head_ids[8*slot +: 8];
            read_copy_last <= read_beat[0];
            read_entry_last <= entry_last;
            read_slice <= head_slice;
            read_entry <= head;
        end
        if (stage_read_enable) begin
            data_ins <= read_ins;
            data_copy <= read_copy;
            data_copy_id <= read_copy_id;
            data_copy_last <= read_copy_last;
            data_entry_last <= read_entry_last;
            data_slice <= read_slice;
            data_entry <= read_entry;
        end
    end

    // install port
    assign data_onehot = 4'b0001 << data_slice;

    always @(posedge clk) begin
        if (!rst_n) begin
            ins_valid <= 4'b0;
            ins_commit <= 4'b0;
        end else begin
            ins_valid <= {4{data_valid & data_ins}} & data_onehot;
            ins_commit <= {4{data_valid & data_entry_last}} & data_onehot;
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
