// One install in flight: tag read, victim choice, read-out, grant, beats, tag write
// A slot reads its set's tag row once no lookup to that set is in flight,
// chooses an invalid way or else the pseudo-LRU way, and reserves that way's
// data macros. A dirty victim is read into the eviction buffer before the
// grant, each beat as soon as its bank has been sent on by the last eviction. The install beats are written as they arrive, and the new tag row
// is written once all eight are in and the top has committed the install.
module dlc_slice_install_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         take,
    input  wire [3:0]   take_entry,
    input  wire [24:0]  take_tag,
    input  wire [4:0]   take_set,
    input  wire         take_dirty,
    input  wire         write_merged,
    input  wire [24:0]  merged_tag,
    input  wire [4:0]   merged_set,
    input  wire         s2_valid,
    input  wire [4:0]   s2_set,
    input  wire         lk_hold,
    input  wire [4:0]   lk_set,
    input  wire         fwd_valid,
    input  wire [4:0]   fwd_set,
    output wire         rd_req,
    input  wire         rd_grant,
    input  wire [53:0]  tag_rdata0,
    input  wire [53:0]  tag_rdata1,
    input  wire [1:0]   plru_victim,
    input  wire         lk_sequence,
    input  wire [1:0]   lk_way,
    input  wire         bank_free,
    input  wire         readout_busy,
    input  wire         readout_block,
    input  wire         grant_loaded,
    input  wire         beat,
    input  wire         commit,
    output wire         wr_req,
    input  wire         wr_grant,
    output wire         active,
    output wire         before_grant,
    output wire         uncommitted,
    output wire         streaming,
    output reg  [3:0]   entry,
    output reg  [4:0]   set,
    output reg  [1:0]   way,
    output wire         way_claim,
    output wire         readout_valid,
    output wire [7:0]   readout_row,
    output wire         grant_req,
    output reg          victim_dirty,
    output wire [24:0]  victim_tag,
    output wire [7:0]   beat_row,
    output wire         wr_macro,
    output wire [53:0]  wr_pair
);

    localparam [3:0] SLOT_IDLE    = 4'd0;
    localparam [3:0] SLOT_TAGRD   = 4'd1;
    localparam [3:0] SLOT_TAGWAIT = 4'd2;
    localparam [3:0] SLOT_CHOOSE  = 4'd3;
    localparam [3:0] SLOT_RESERVE = 4'd4;
    localparam [3:0] SLOT_READOUT = 4'd5;
    localparam [3:0] SLOT_GRANT   = 4'd6;
    localparam [3:0] SLOT_BEATS   = 4'd7;
    localparam [3:0] SLOT_TAGWR   = 4'd8;

    reg  [3:0]   state;
    reg  [24:0]  new_tag;
    reg          new_dirty;
    reg  [107:0] row;
    reg  [3:0]   count;
    reg          committed;
    reg          reserved;

    // A lookup of this set between its tag read and its dirty write must finish first
    wire hold = (s2_valid & (s2_set == set)) | (lk_hold & (lk_set == set)) | (fwd_valid & (fwd_set == set));

    // Victim choice
    wire [3:0] valid_bits = {row[82], row[55], row[28], row[1]};
    wire [3:0] dirty_bits = {row[81], row[54], row[27], row[0]};
    wire [1:0] choice = ~valid_bits[0] ? 2'd0 : (~valid_bits[1] ? 2'd1 : (~valid_bits[2] ? 2'd2 : (~valid_bits[3] ? 2'd3 : plru_victim)));
    wire [53:0] victim_pair = way[1] ? row[107:54] : row[53:0];
    wire [26:0] new_word = {new_tag, 1'b1, new_dirty};

    wire way_in_use = lk_sequence & (lk_way == way);
    wire readout_go = (state == SLOT_READOUT) & ~count[3] & ~readout_block & bank_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= SLOT_IDLE;
            count <= 4'd0;
            committed <= 1'b0;
            reserved <= 1'b0;
        end else begin
            case (state)
                SLOT_IDLE: begin
                    if (take) begin
                        state <= SLOT_TAGRD;
                    end
                end
                SLOT_TAGRD: begin
                    if (rd_grant) begin
                        state <= SLOT_TAGWAIT;
                    end
                end
                SLOT_TAGWAIT: begin
                    state <= SLOT_CHOOSE;
                end
                SLOT_CHOOSE: begin
                    state <= SLOT_RESERVE;
                end
                SLOT_RESERVE: begin
                    if (!way_in_use) begin
                        reserved <= 1'b1;
                        count <= 4'd0;
                        state <= victim_dirty ? SLOT_READOUT : SLOT_GRANT;
                    end
                end
                SLOT_READOUT: begin
                    if (readout_go) begin
                        count <= count + 4'd1;
                    end
                    if (count[3] & ~readout_busy) begin
                        state <= SLOT_GRANT;
                    end
                end
                SLOT_GRANT: begin
                    if (grant_loaded) begin
                        count <= 4'd0;
                        state <= SLOT_BEATS;
                    end
                end
                SLOT_BEATS: begin
                    if (beat) begin
                        count <= count + 4'd1;
                    end
                    if (beat & (count == 4'd7)) begin
                        reserved <= 1'b0;
                    end
                    if (commit) begin
                        committed <= 1'b1;
                    end
                    if (count[3] & (committed | commit)) begin
                        state <= SLOT_TAGWR;
                    end
                end
                SLOT_TAGWR: begin
                    if (wr_grant) begin
                        committed <= 1'b0;
                        state <= SLOT_IDLE;
                    end
                end
                default: begin
                    state <= SLOT_IDLE;
                end
            endcase
        end
    end

    // Offer and tag row
    // A write whose lookup ran before the offer was taken can still merge into
    // the entry ahead of the grant, after the offer's dirty flag was sampled.
    // Its acknowledge comes back before the install's beats, so it is caught here.
    always @(posedge clk) begin
        if (take) begin
            entry <= take_entry;
            new_tag <= take_tag;
            set <= take_set;
            new_dirty <= take_dirty;
        end else if (write_merged & active & (merged_tag == new_tag) & (merged_set == set)) begin
            new_dirty <= 1'b1;
        end
        if (state == SLOT_TAGWAIT) begin
            row <= {tag_rdata1, tag_rdata0};
        end
        if (state == SLOT_CHOOSE) begin
            way <= choice;
            victim_dirty <= valid_bits[choice] & dirty_bits[choice];
        end
    end

    assign active = (state != SLOT_IDLE);
    assign before_grant = (state != SLOT_IDLE) & (state != SLOT_BEATS) & (state != SLOT_TAGWR);
    assign uncommitted = active & ~committed;
    assign streaming = (state == SLOT_BEATS) & ~committed;
    assign rd_req = (state == SLOT_TAGRD) & ~hold;
    assign way_claim = reserved | (state == SLOT_RESERVE);
    assign readout_valid = readout_go;
    assign readout_row = {set, count[2:0]};
    assign grant_req = (state == SLOT_GRANT);
    assign victim_tag = way[0] ? victim_pair[53:29] : victim_pair[26:2];
    assign beat_row = {set, count[2:0]};
    assign wr_req = (state == SLOT_TAGWR);
    assign wr_macro = way[1];
    assign wr_pair = way[0] ? {new_word, victim_pair[26:0]} : {victim_pair[53:27], new_word};

endmodule
