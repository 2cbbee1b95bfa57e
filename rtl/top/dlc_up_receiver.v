// Up-channel receiver of one slice. It takes the slice's messages into a two-entry queue and works
// off the head strictly in order. A write miss waits at the head for its answer, after which an
// acknowledged write's two beats wait for free cycles on the staging write port. A grant goes to
// the install streamer, and an eviction claims a write-back queue entry with its first transfer, so
// no later message of the slice can pass it.
module dlc_up_receiver #(
    parameter [1:0] SLICE = 2'd0,
    parameter ENTRY_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  up_valid,
    output reg                   up_ready,
    input  wire [2:0]            up_kind,
    input  wire [24:0]           up_tag,
    input  wire [4:0]            up_set,
    input  wire [1:0]            up_line,
    input  wire [7:0]            up_id,
    input  wire [3:0]            up_entry,
    input  wire [255:0]          up_data,
    input  wire [31:0]           up_mask,
    input  wire                  up_last,
    output wire                  miss_request,
    output wire                  miss_write,
    output wire [31:0]           miss_group,
    output wire [1:0]            miss_line,
    output wire [7:0]            miss_id,
    input  wire                  miss_taken,
    input  wire                  answer_valid,
    input  wire                  answer_retry,
    input  wire [ENTRY_BITS-1:0] answer_entry,
    output wire                  grant_request,
    output wire [3:0]            grant_entry,
    input  wire                  grant_taken,
    output wire                  write_request,
    output wire [6:0]            write_row,
    output wire                  write_last,
    output wire [7:0]            write_id,
    input  wire                  write_taken,
    output wire                  evict_request,
    output wire                  evict_first,
    output wire [31:0]           evict_group,
    input  wire                  evict_taken,
    output wire [255:0]          head_data,
    output wire [31:0]           head_mask
);

    localparam WIDTH = 336;
    localparam [2:0] MISS_READ = 3'd0;
    localparam [2:0] MISS_WRITE = 3'd1;
    localparam [2:0] GRANT = 3'd2;
    localparam [2:0] EVICT = 3'd3;

    wire [2*WIDTH-1:0] queue;
    reg              read_ptr;
    reg              write_ptr;
    reg  [1:0]       count;
    reg              matching;
    reg              matching_write;
    reg              drop_next;
    reg              write_active;
    reg  [ENTRY_BITS-1:0] write_entry;
    reg  [1:0]       write_line;
    reg  [7:0]       write_id_held;
    reg              evict_active;

    wire             push;
    wire             pop;
    wire [1:0]       count_next;
    wire             head_valid;
    wire [WIDTH-1:0] head;
    wire [2:0]       head_kind;
    wire [24:0]      head_tag;
    wire [4:0]       head_set;
    wire [1:0]       head_line;
    wire [7:0]       head_id;
    wire [3:0]       head_entry;
    wire             head_last;
    wire             head_is_miss;
    wire             pop_taken;
    wire             pop_answer;
    wire             answer_write;

    // Queue
    assign push = up_valid & up_ready;
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= 1'b0;
            write_ptr <= 1'b0;
            count <= 2'd0;
            up_ready <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= ~write_ptr;
            end
            if (pop) begin
                read_ptr <= ~read_ptr;
            end
            count <= count_next;
            up_ready <= (count_next != 2'd2);
        end
    end

    genvar q;
    generate
        for (q = 0; q < 2; q = q + 1) begin : g_queue
            wire             queue_clk;
            reg  [WIDTH-1:0] transfer;

            dlc_clock_gate u_queue_gate (
                .clk         (clk),
                .enable      (push & (write_ptr == q)),
                .test_enable (scan_en),
                .gated_clk   (queue_clk)
            );

            always @(posedge queue_clk) begin
                transfer <= {up_kind, up_tag, up_set, up_line, up_id, up_entry, up_data, up_mask, up_last};
            end

            assign queue[WIDTH*q +: WIDTH] = transfer;
        end
    endgenerate

    assign head_valid = (count != 2'd0);
    assign head = queue[WIDTH*read_ptr +: WIDTH];
    assign head_kind = head[335:333];
    assign head_tag = head[332:308];
    assign head_set = head[307:303];
    assign head_line = head[302:301];
    assign head_id = head[300:293];
    assign head_entry = head[292:289];
    assign head_data = head[288:33];
    assign head_mask = head[32:1];
    assign head_last = head[0];

    // Miss record
    assign head_is_miss = head_valid & ~drop_next & ~write_active & ((head_kind == MISS_READ) | (head_kind == MISS_WRITE));
    assign miss_request = head_is_miss & ~matching;
    assign miss_write = (head_kind == MISS_WRITE);
    assign miss_group = {head_tag, head_set, SLICE};
    assign miss_line = head_line;
    assign miss_id = head_id;

    // A taken read leaves the queue at once, so a grant behind it (always for another set) reaches
    // the install streamer without waiting for the answer. Kind bit 0 marks a write. A retried
    // write drops its second beat, and an acknowledged one keeps both until they are in staging.
    assign pop_taken = miss_taken & ~head_kind[0];
    assign answer_write = answer_valid & matching_write;
    assign pop_answer = answer_write & answer_retry;

    // Grant
    assign grant_request = head_valid & ~drop_next & ~write_active & (head_kind == GRANT);
    assign grant_entry = head_entry;

    // Merged write beats
    assign write_request = head_valid & write_active;
    assign write_row[ENTRY_BITS+2:0] = {write_entry, write_line, head_last};
    assign write_last = head_last;
    assign write_id = write_id_held;

    // Eviction
    assign evict_request = head_valid & ~drop_next & ~write_active & (head_kind == EVICT);
    assign evict_first = ~evict_active;
    assign evict_group = {head_tag, head_set, SLICE};

    assign pop = pop_taken | pop_answer | grant_taken | write_taken | evict_taken | (head_valid & drop_next);

    always @(posedge clk) begin
        if (!rst_n) begin
            matching <= 1'b0;
            matching_write <= 1'b0;
            drop_next <= 1'b0;
            write_active <= 1'b0;
            evict_active <= 1'b0;
        end else begin
            if (miss_taken) begin
                matching <= 1'b1;
                matching_write <= head_kind[0];
            end else if (answer_valid) begin
                matching <= 1'b0;
            end
            if (answer_write & answer_retry) begin
                drop_next <= 1'b1;
            end else if (head_valid) begin
                drop_next <= 1'b0;
            end
            if (answer_write & ~answer_retry) begin
                write_active <= 1'b1;
            end else if (write_taken & head_last) begin
                write_active <= 1'b0;
            end
            if (evict_taken) begin
                evict_active <= ~head_last;
            end
        end
    end

    always @(posedge clk) begin
        if (answer_write & ~answer_retry) begin
            write_entry <= answer_entry;
            write_line <= head_line;
            write_id_held <= head_id;
        end
    end

    // Row padding
    generate
        if (ENTRY_BITS < 4) begin : g_row_pad
            assign write_row[6:ENTRY_BITS+3] = {(4-ENTRY_BITS){1'b0}};
        end
    endgenerate

endmodule
