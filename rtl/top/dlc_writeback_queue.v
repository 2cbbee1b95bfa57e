// Write-back queue of up to eight evicted groups, oldest first, with their beats in four 64x64
// two-port macros. An eviction takes the tail entry with its first transfer, owns the buffer's
// write port until its eighth beat, and matches misses from then on. Complete entries leave on the
// write-back channel in order and retire one by one on wb_done.
module dlc_writeback_queue (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [3:0]    evict_request,
    input  wire [3:0]    evict_first,
    input  wire [127:0]  evict_group,
    input  wire [1023:0] evict_data,
    output wire [3:0]    evict_taken,
    output wire [7:0]    queue_valid,
    output wire [255:0]  queue_group,
    output wire [7:0]    queue_retire,
    output reg           wb_valid,
    input  wire          wb_ready,
    output reg  [31:0]   wb_addr,
    output reg  [255:0]  wb_data,
    output reg           wb_last,
    input  wire          wb_done,
    output wire          writeback_counted,
    input  wire          bist_active,
    input  wire [6:0]    bist_addr,
    input  wire          bist_write,
    input  wire          bist_read,
    input  wire          bist_data_bit,
    input  wire          bist_start,
    input  wire          bist_expect_valid,
    input  wire          bist_expect_bit,
    input  wire [6:0]    bist_expect_addr,
    output wire [35:0]   bist_result
);

    // Queue entries
    reg  [7:0]   valid;
    reg  [7:0]   filled;
    reg  [7:0]   sent;
    wire [255:0] group;
    reg  [2:0]   head;
    reg  [2:0]   send;
    reg  [2:0]   tail;

    // Eviction write
    reg          owner_valid;
    reg  [1:0]   owner;
    reg  [2:0]   write_entry;
    reg  [2:0]   write_beat;
    reg          write_enable;
    reg  [5:0]   write_row;
    reg  [255:0] write_data;
    wire [3:0]   first_request;
    wire         start;
    wire         continue_owner;
    wire         take;
    wire [1:0]   first_slice;
    wire [1:0]   take_slice;
    wire [255:0] take_data;
    reg  [3:0]   unreported;
    wire         retire;
    wire         write_clk;
    wire         out_clk;

    // Write-back read
    reg          read_pending;
    reg  [5:0]   read_row;
    reg  [2:0]   read_beat;
    reg          data_valid;
    reg          data_last;
    reg  [2:0]   data_entry;
    wire         read_fire;
    wire         data_moves;
    wire         read_free;
    wire         issue;
    wire [255:0] read_data;

    // wb_done reports groups in write-back order, so a pulse retires the head, and a pulse with
    // nothing left to report is ignored.
    assign retire = wb_done & (unreported != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            unreported <= 4'd0;
        end else begin
            unreported <= unreported + {3'b0, writeback_counted} - {3'b0, retire};
        end
    end

    // New eviction, lowest slice first
    assign first_request = evict_request & evict_first;
    assign start = ~owner_valid & (|first_request) & ~valid[tail];
    assign continue_owner = owner_valid & evict_request[owner];
    assign take = start | continue_owner;

    assign first_slice[1] = ~first_request[0] & ~first_request[1];
    assign first_slice[0] = ~first_request[0] & (first_request[1] | ~first_request[2]);
    assign take_slice = owner_valid ? owner : first_slice;

    assign evict_taken[0] = take & (take_slice == 2'd0);
    assign evict_taken[1] = take & (take_slice == 2'd1);
    assign evict_taken[2] = take & (take_slice == 2'd2);
    assign evict_taken[3] = take & (take_slice == 2'd3);
    assign take_data = evict_data[256*take_slice +: 256];

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 8'b0;
            filled <= 8'b0;
            sent <= 8'b0;
            head <= 3'd0;
            tail <= 3'd0;
            owner_valid <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            write_enable <= take;
            if (start) begin
                valid[tail] <= 1'b1;
                filled[tail] <= 1'b0;
                sent[tail] <= 1'b0;
                tail <= tail + 3'd1;
                owner_valid <= 1'b1;
            end else if (continue_owner & (write_beat == 3'd7)) begin
                filled[write_entry] <= 1'b1;
                owner_valid <= 1'b0;
            end
            if (issue & (read_beat == 3'd7)) begin
                sent[send] <= 1'b1;
            end
            if (retire) begin
                valid[head] <= 1'b0;
                head <= head + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            owner <= take_slice;
            write_entry <= tail;
            write_beat <= 3'd1;
        end else if (continue_owner) begin
            write_beat <= write_beat + 3'd1;
        end
    end

    dlc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_row <= start ? {tail, 3'd0} : {write_entry, write_beat};
        write_data <= take_data;
    end

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_queue
            wire        group_clk;
            reg  [31:0] group_held;

            dlc_clock_gate u_group_gate (
                .clk         (clk),
                .enable      (start & (tail == q)),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk) begin
                group_held <= evict_group[32*take_slice +: 32];
            end

            assign group[32*q +: 32] = group_held;

            assign queue_retire[q] = retire & (head == q);
        end
    endgenerate

    assign queue_valid = valid;
    assign queue_group = group;

    // Three-stage read pipeline
    assign data_moves = data_valid & (~wb_valid | wb_ready);
    assign read_fire = read_pending & (~data_valid | data_moves);
    assign read_free = ~read_pending | read_fire;
    assign issue = read_free & valid[send] & filled[send] & ~sent[send];

    always @(posedge clk) begin
        if (!rst_n) begin
            send <= 3'd0;
            read_beat <= 3'd0;
            read_pending <= 1'b0;
            data_valid <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            if (read_free) begin
                read_pending <= issue;
            end
            if (issue) begin
                read_beat <= read_beat + 3'd1;
                if (read_beat == 3'd7) begin
                    send <= send + 3'd1;
                end
            end
            if (read_fire) begin
                data_valid <= 1'b1;
            end else if (data_moves) begin
                data_valid <= 1'b0;
            end
            if (~wb_valid | wb_ready) begin
                wb_valid <= data_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_row <= {send, read_beat};
        end
        if (read_fire) begin
            data_last <= (read_row[2:0] == 3'd7);
            data_entry <= read_row[5:3];
        end
    end

    // The gate also opens in reset so that the address and flag at the pins start known.
    dlc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (data_moves | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!rst_n) begin
            wb_last <= 1'b0;
            wb_addr <= 32'b0;
        end else begin
            wb_last <= data_last;
            wb_addr <= group[32*data_entry +: 32];
        end
    end

    always @(posedge out_clk) begin
        wb_data <= read_data;
    end

    assign writeback_counted = wb_valid & wb_ready & wb_last;

    // Write-back buffer macros
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            dlc_wb_ram u_ram (
                .clk               (clk),
                .rst_n             (rst_n),
                .write_enable      (write_enable),
                .write_row         (write_row),
                .write_data        (write_data[64*m +: 64]),
                .read_enable       (read_fire),
                .read_row          (read_row),
                .read_data         (read_data[64*m +: 64]),
                .bist_active       (bist_active),
                .bist_addr         (bist_addr),
                .bist_write        (bist_write),
                .bist_read         (bist_read),
                .bist_data_bit     (bist_data_bit),
                .bist_start        (bist_start),
                .bist_expect_valid (bist_expect_valid),
                .bist_expect_bit   (bist_expect_bit),
                .bist_expect_addr  (bist_expect_addr),
                .bist_result       (bist_result[9*m +: 9])
            );
        end
    endgenerate

endmodule
