// Response merge. It feeds the response pins from six sources: the four slices' hit responses,
// the acknowledges of writes merged into staging, and attached-read lines copied from the install
// stream. One source is granted a cycle ahead through a registered ready and holds the grant until
// its last beat, and a two-entry output stage (the pin register and a skid) absorbs the beat in
// flight when rsp_ready drops. The top's own answers leave in the order in which they were made,
// ahead of the slices, and are counted as made and as accepted so that an install's commit can
// wait for them.
module dlc_response_merge (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [3:0]    slice_rsp_valid,
    output wire [3:0]    slice_rsp_ready,
    input  wire [31:0]   slice_rsp_id,
    input  wire [3:0]    slice_rsp_write,
    input  wire [3:0]    slice_rsp_last,
    input  wire [1023:0] slice_rsp_data,
    input  wire [3:0]    lookup_sent,
    input  wire          ack_push,
    input  wire [7:0]    ack_id,
    output wire          ack_full,
    input  wire          copy_push,
    input  wire [255:0]  copy_data,
    input  wire [7:0]    copy_id,
    input  wire          copy_last,
    output wire [2:0]    copy_count,
    output reg  [5:0]    answers_made,
    output reg  [5:0]    answers_done,
    output wire          answer_at_pins,
    output reg           rsp_valid,
    input  wire          rsp_ready,
    output reg  [7:0]    rsp_id,
    output reg           rsp_write,
    output reg           rsp_last,
    output reg  [255:0]  rsp_data,
    output wire          hit_counted
);

    localparam BEAT = 266;
    localparam ACK = 4;
    localparam COPY = 5;

    integer i;

    // Write acknowledge queue
    reg  [7:0]      ack_ids [0:3];
    reg  [1:0]      ack_read_ptr;
    reg  [1:0]      ack_write_ptr;
    reg  [2:0]      ack_count;
    wire            ack_pop;
    wire [2:0]      ack_count_next;

    // Copied line buffer
    wire [1023:0]   copy_beats;
    reg  [7:0]      copy_ids [0:1];
    reg  [1:0]      copy_read_ptr;
    reg  [1:0]      copy_write_ptr;
    reg  [2:0]      copy_used;
    wire            copy_pop;
    wire [2:0]      copy_count_next;
    wire [BEAT-1:0] copy_head;

    // Order of the top's answers
    reg  [7:0]      order_copy;
    reg  [2:0]      order_read_ptr;
    reg  [2:0]      order_write_ptr;
    reg  [3:0]      order_count;
    wire            copy_start;
    wire [1:0]      order_pushes;
    wire            order_pop;
    wire [2:0]      order_read_next;
    wire [3:0]      order_count_next;
    wire            order_head_copy;

    // Grant and lock
    reg  [5:0]      grant;
    reg  [5:0]      lock_source;
    reg             lock_valid;
    reg  [1:0]      round_robin;
    reg  [3:0]      hint_stage1;
    reg  [3:0]      hint_stage2;
    reg  [3:0]      hint_stage3;
    reg  [3:0]      hint_stage4;
    reg  [3:0]      hint_stage5;
    wire [5:0]      source_valid;
    wire [5:0]      source_push;
    wire            push;
    reg  [BEAT-1:0] push_beat;
    wire            push_last;
    wire            lock_next;
    wire [5:0]      lock_source_next;
    wire [3:0]      slice_waiting;
    wire [3:0]      slice_due;
    wire [3:0]      slice_repeat;
    wire [3:0]      slice_candidate;
    reg  [3:0]      rotated;
    reg  [3:0]      rotated_pick;
    reg  [3:0]      slice_pick;
    reg  [5:0]      grant_next;
    wire [1:0]      granted_slice;

    // Output stage
    reg  [BEAT-1:0] skid_beat;
    reg             skid_valid;
    reg             skid_top;
    reg             rsp_top;
    wire            push_top;
    wire            pop;
    wire            out_free;
    wire [1:0]      stage_count;
    wire [1:0]      stage_count_next;
    wire            out_load;
    wire            skid_load;
    wire            out_clk;
    wire            skid_clk;

    // Acknowledge queue
    assign ack_pop = source_push[ACK];
    assign ack_full = (ack_count == 3'd4);
    assign ack_count_next = ack_count + {2'b0, ack_push} - {2'b0, ack_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_read_ptr <= 2'd0;
            ack_write_ptr <= 2'd0;
            ack_count <= 3'd0;
        end else begin
            if (ack_push) begin
                ack_write_ptr <= ack_write_ptr + 2'd1;
            end
            if (ack_pop) begin
                ack_read_ptr <= ack_read_ptr + 2'd1;
            end
            ack_count <= ack_count_next;
        end
    end

    always @(posedge clk) begin
        if (ack_push) begin
            ack_ids[ack_write_ptr] <= ack_id;
        end
    end

    // Copied line buffer
    assign copy_pop = source_push[COPY];
    assign copy_count = copy_used;
    assign copy_count_next = copy_used + {2'b0, copy_push} - {2'b0, copy_pop};
    assign copy_head = {copy_ids[copy_read_ptr[1]], 1'b0, copy_read_ptr[0], copy_beats[256*copy_read_ptr +: 256]};

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_read_ptr <= 2'd0;
            copy_write_ptr <= 2'd0;
            copy_used <= 3'd0;
        end else begin
            if (copy_push) begin
                copy_write_ptr <= copy_write_ptr + 2'd1;
            end
            if (copy_pop) begin
                copy_read_ptr <= copy_read_ptr + 2'd1;
            end
            copy_used <= copy_count_next;
        end
    end

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_copy
            wire         copy_clk;
            reg  [255:0] copy_beat;

            dlc_clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (copy_push & (copy_write_ptr == c)),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk) begin
                copy_beat <= copy_data;
            end

            assign copy_beats[256*c +: 256] = copy_beat;
        end
    endgenerate

    // A copied line fills an even slot and the odd one after it, so its id is kept once and the
    // slot tells the last beat.
    always @(posedge clk) begin
        if (copy_start) begin
            copy_ids[copy_write_ptr[1]] <= copy_id;
        end
    end

    // Answer order
    assign copy_start = copy_push & ~copy_last;
    assign order_pushes = {1'b0, copy_start} + {1'b0, ack_push};
    assign order_pop = source_push[ACK] | (source_push[COPY] & ~copy_head[256]);
    assign order_read_next = order_read_ptr + {2'b0, order_pop};
    assign order_count_next = order_count + {2'b0, order_pushes} - {3'b0, order_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            order_read_ptr <= 3'd0;
            order_write_ptr <= 3'd0;
            order_count <= 4'd0;
        end else begin
            order_read_ptr <= order_read_next;
            order_write_ptr <= order_write_ptr + {1'b0, order_pushes};
            order_count <= order_count_next;
        end
    end

    // An acknowledge and a copied line's first beat made in the same cycle put the line first,
    // because it belongs to an install already granted and is the older answer.
    always @(posedge clk) begin
        if (copy_start) begin
            order_copy[order_write_ptr] <= 1'b1;
        end
        if (ack_push) begin
            order_copy[order_write_ptr + {2'b0, copy_start}] <= 1'b0;
        end
    end

    // A queue that this cycle empties hands the head to the first answer pushed now.
    assign order_head_copy = (order_count == {3'b0, order_pop}) ? copy_start : order_copy[order_read_next];

    // Answer counts
    assign answer_at_pins = rsp_valid & rsp_last & rsp_top;

    always @(posedge clk) begin
        if (!rst_n) begin
            answers_made <= 6'd0;
            answers_done <= 6'd0;
        end else begin
            answers_made <= answers_made + {4'b0, order_pushes};
            if (answer_at_pins & rsp_ready) begin
                answers_done <= answers_done + 6'd1;
            end
        end
    end

    // Beat of the granted source
    assign source_valid = {(copy_used != 3'd0), (ack_count != 3'd0), slice_rsp_valid};
    assign source_push = grant & source_valid;
    assign push = |source_push;

    always @(*) begin
        push_beat = {BEAT{1'b0}};
        for (i = 0; i < 4; i = i + 1) begin
            push_beat = push_beat | ({BEAT{grant[i]}} & {slice_rsp_id[8*i +: 8], slice_rsp_write[i], slice_rsp_last[i], slice_rsp_data[256*i +: 256]});
        end
        push_beat = push_beat | ({BEAT{grant[ACK]}} & {ack_ids[ack_read_ptr], 1'b1, 1'b1, 256'b0});
        push_beat = push_beat | ({BEAT{grant[COPY]}} & copy_head);
    end

    assign push_last = push_beat[256];
    assign push_top = |source_push[COPY:ACK];
    assign hit_counted = (|source_push[3:0]) & ~lock_valid;

    // Output stage
    assign pop = rsp_valid & rsp_ready;
    assign out_free = ~rsp_valid | pop;
    assign stage_count = {1'b0, rsp_valid} + {1'b0, skid_valid};
    assign stage_count_next = stage_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                rsp_valid <= skid_valid | push;
                skid_valid <= skid_valid & push;
            end else if (push) begin
                skid_valid <= 1'b1;
            end
        end
    end

    assign out_load = out_free & (skid_valid | push);
    assign skid_load = push & (~out_free | skid_valid);

    // The gate also opens in reset so that the id and flags at the pins start known.
    dlc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!rst_n) begin
            rsp_id <= 8'b0;
            rsp_write <= 1'b0;
            rsp_last <= 1'b0;
        end else begin
            {rsp_id, rsp_write, rsp_last} <= skid_valid ? skid_beat[265:256] : push_beat[265:256];
        end
    end

    always @(posedge out_clk) begin
        rsp_data <= skid_valid ? skid_beat[255:0] : push_beat[255:0];
        rsp_top <= skid_valid ? skid_top : push_top;
    end

    dlc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= push_beat;
        skid_top <= push_top;
    end

    // A slice answers a hit four cycles after its lookup was sent, or five when the lookup entered
    // the slice on a maintenance cycle, so its grant is offered in both cycles. The second offer is
    // dropped once the beat is there, because the beat then waits with a grant request of its own.
    always @(posedge clk) begin
        if (!rst_n) begin
            hint_stage1 <= 4'b0;
            hint_stage2 <= 4'b0;
            hint_stage3 <= 4'b0;
            hint_stage4 <= 4'b0;
            hint_stage5 <= 4'b0;
        end else begin
            hint_stage1 <= lookup_sent;
            hint_stage2 <= hint_stage1;
            hint_stage3 <= hint_stage2;
            hint_stage4 <= hint_stage3;
            hint_stage5 <= hint_stage4;
        end
    end

    // Next grant
    assign lock_next = push ? ~push_last : lock_valid;
    assign lock_source_next = (push & ~lock_valid) ? grant : lock_source;
    assign slice_waiting = slice_rsp_valid & ~source_push[3:0];
    assign slice_due = hint_stage4 | (hint_stage5 & ~slice_rsp_valid);
    assign slice_repeat = source_push[3:0] & slice_rsp_last;

    // A waiting beat goes first, then a predicted one. A slice that has just sent a last beat is
    // kept only when no beat is predicted, because its next response being right behind is a guess.
    assign slice_candidate = (|slice_waiting) ? slice_waiting : ((|slice_due) ? slice_due : slice_repeat);

    always @(*) begin
        case (round_robin)
            2'd1: rotated = {slice_candidate[0], slice_candidate[3:1]};
            2'd2: rotated = {slice_candidate[1:0], slice_candidate[3:2]};
            2'd3: rotated = {slice_candidate[2:0], slice_candidate[3]};
            default: rotated = slice_candidate;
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
            2'd1: slice_pick = {rotated_pick[2:0], rotated_pick[3]};
            2'd2: slice_pick = {rotated_pick[1:0], rotated_pick[3:2]};
            2'd3: slice_pick = {rotated_pick[0], rotated_pick[3:1]};
            default: slice_pick = rotated_pick;
        endcase
    end

    always @(*) begin
        if (stage_count_next == 2'd2) begin
            grant_next = 6'b0;
        end else if (lock_next) begin
            grant_next = lock_source_next;
        end else if (order_count_next != 4'd0) begin
            grant_next = order_head_copy ? 6'b100000 : 6'b010000;
        end else begin
            grant_next = {2'b00, slice_pick};
        end
    end

    // The pointer moves past a slice once the slice holds the grant, so a read's last beat leaves
    // with its slice already last in line. It follows the grant register rather than the next
    // grant to keep it off the path from the slice pins.
    assign granted_slice = {grant[3] | grant[2], grant[3] | grant[1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            grant <= 6'b0;
            lock_valid <= 1'b0;
            lock_source <= 6'b0;
            round_robin <= 2'd0;
        end else begin
            grant <= grant_next;
            lock_valid <= lock_next;
            lock_source <= lock_source_next;
            if (|grant[3:0]) begin
                round_robin <= granted_slice + 2'd1;
            end
        end
    end

    assign slice_rsp_ready = grant[3:0];

endmodule
