// Fill receiver, which owns the staging write port. A fill beat whose fill_id names the current
// epoch and an entry waiting for its fill is written into that entry's staging slot, on the bytes
// that no merged write has written, and any other beat is accepted, dropped and counted. Fill beats
// always take the port, so the fill channel never stalls, and merged write beats take the cycles
// that it leaves free.
module dlc_fill_receiver #(
    parameter DEPTH = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 fill_hold,
    input  wire                 fill_block,
    input  wire                 fill_valid,
    output wire                 fill_ready,
    input  wire [4:0]           fill_id,
    input  wire [255:0]         fill_data,
    input  wire                 fill_last,
    input  wire                 epoch,
    input  wire [DEPTH-1:0]     entry_filling,
    input  wire [256*DEPTH-1:0] written_mask,
    input  wire [3:0]           write_request,
    input  wire [27:0]          write_row,
    input  wire [3:0]           write_last,
    input  wire [31:0]          write_id,
    input  wire [1023:0]        write_data,
    input  wire [127:0]         write_mask,
    input  wire                 ack_full,
    output wire [3:0]           write_taken,
    output wire                 ack_push,
    output wire [7:0]           ack_id,
    output reg                  stage_write_enable,
    output wire [6:0]           stage_write_row,
    output reg  [255:0]         stage_write_data,
    output reg  [31:0]          stage_write_bytes,
    output wire [DEPTH-1:0]     filled_select,
    output wire                 mask_set_valid,
    output wire [3:0]           mask_set_entry,
    output wire [2:0]           mask_set_beat,
    output wire [31:0]          mask_set_bytes,
    output wire                 fill_dropped
);

    localparam ENTRY_BITS = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);

    integer i;

    reg          ready_flop;

    reg          beat_valid;
    reg  [4:0]   beat_id;
    reg  [2:0]   beat_index;
    reg  [255:0] beat_data;
    reg          beat_last;
    reg  [2:0]   next_index;
    wire [2:0]   beat_position;

    wire         accept;
    wire [3:0]   beat_entry;
    reg          entry_waiting;
    reg  [31:0]  written_bytes;
    wire         fill_write;
    wire [3:0]   eligible;
    wire [3:0]   merge_pick;
    wire         merge_write;
    reg  [6:0]   merge_row;
    reg  [ENTRY_BITS+2:0] port_row;
    reg  [255:0] merge_data;
    reg  [31:0]  merge_bytes;
    reg  [7:0]   merge_id;
    wire         merge_last;
    wire         beat_clk;
    wire         port_clk;

    // A BIST start closes the channel in the cycle it is accepted.
    assign fill_ready = ready_flop & ~fill_block;
    assign accept = fill_valid & fill_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_flop <= 1'b0;
            beat_valid <= 1'b0;
            next_index <= 3'd0;
        end else begin
            ready_flop <= ~fill_hold;
            beat_valid <= accept;
            next_index <= beat_position;
        end
    end

    dlc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_id <= fill_id;
        beat_index <= beat_position;
        beat_data <= fill_data;
        beat_last <= fill_last;
    end

    // Entry lookup
    assign beat_entry = beat_id[3:0];

    always @(*) begin
        entry_waiting = 1'b0;
        written_bytes = 32'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (beat_entry == i[3:0]) begin
                entry_waiting = entry_filling[i];
                written_bytes = written_mask[256*i + 32*beat_index +: 32];
            end
        end
    end

    assign fill_write = beat_valid & (beat_id[4] == epoch) & entry_waiting;
    assign fill_dropped = beat_valid & ~fill_write;

    // Beat position
    // Only written beats move the position, because a dropped beat can be the one beat left of a fill
    // that a core reset cut off, and the next fill must still start at row 0.
    assign beat_position = fill_write ? (beat_last ? 3'd0 : beat_index + 3'd1) : next_index;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_filled
            assign filled_select[e] = fill_write & beat_last & (beat_entry == e);
        end
    endgenerate

    // Merged write beat
    assign eligible = write_request & ~(write_last & {4{ack_full}});
    assign merge_pick[0] = eligible[0];
    assign merge_pick[1] = eligible[1] & ~eligible[0];
    assign merge_pick[2] = eligible[2] & ~(|eligible[1:0]);
    assign merge_pick[3] = eligible[3] & ~(|eligible[2:0]);
    assign merge_write = ~fill_write & (|eligible);
    assign write_taken = merge_write ? merge_pick : 4'b0;

    always @(*) begin
        merge_row = 7'b0;
        merge_data = 256'b0;
        merge_bytes = 32'b0;
        merge_id = 8'b0;
        for (i = 0; i < 4; i = i + 1) begin
            merge_row = merge_row | ({7{merge_pick[i]}} & write_row[7*i +: 7]);
            merge_data = merge_data | ({256{merge_pick[i]}} & write_data[256*i +: 256]);
            merge_bytes = merge_bytes | ({32{merge_pick[i]}} & write_mask[32*i +: 32]);
            merge_id = merge_id | ({8{merge_pick[i]}} & write_id[8*i +: 8]);
        end
    end

    assign merge_last = |(merge_pick & write_last);
    assign ack_push = merge_write & merge_last;
    assign ack_id = merge_id;

    // The written-byte mask is updated on the edge that loads a merged beat into the port register,
    // so the next fill beat already sees it.
    assign mask_set_valid = merge_write;
    assign mask_set_entry = merge_row[6:3];
    assign mask_set_beat = merge_row[2:0];
    assign mask_set_bytes = merge_bytes;

    // Staging write port register
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_write_enable <= 1'b0;
        end else begin
            stage_write_enable <= fill_write | merge_write;
        end
    end

    dlc_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (fill_write | merge_write),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (fill_write) begin
            port_row <= {beat_entry[ENTRY_BITS-1:0], beat_index};
            stage_write_data <= beat_data;
            stage_write_bytes <= ~written_bytes;
        end else begin
            port_row <= merge_row[ENTRY_BITS+2:0];
            stage_write_data <= merge_data;
            stage_write_bytes <= merge_bytes;
        end
    end

    // Staging write row
    assign stage_write_row[ENTRY_BITS+2:0] = port_row;

    generate
        if (ENTRY_BITS < 4) begin : g_row_pad
            assign stage_write_row[6:ENTRY_BITS+3] = {(4-ENTRY_BITS){1'b0}};
        end
    endgenerate

endmodule
