// One install in flight. A slot reads its set's tag row once no earlier lookup of that set is left
// in the pipeline, chooses the first invalid way or else the pseudo-LRU way, and reserves that
// way's data macros. A dirty victim is read into the eviction buffer before the grant, each beat as
// soon as the last eviction has sent its bank on. Install beats are written as they arrive, and the
// new tag row once all eight are in and the top has committed.
module dlc_slice_install_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         take,
    input  wire [3:0]   take_entry,
    input  wire [24:0]  take_tag,
    input  wire [4:0]   take_set,
    input  wire         offer_dirty,
    input  wire         write_merged,
    input  wire [24:0]  merged_tag,
    input  wire [4:0]   merged_set,
    input  wire         read_grant,
    input  wire [53:0]  tag_rdata0,
    input  wire [53:0]  tag_rdata1,
    input  wire [1:0]   plru_victim,
    input  wire         lk_sequence,
    input  wire [1:0]   lk_way,
    input  wire         grant_open,
    input  wire         bank_free,
    input  wire         readout_busy,
    input  wire         readout_block,
    input  wire         grant_loaded,
    input  wire         beat,
    input  wire         commit,
    output wire         wr_req,
    input  wire         wr_grant,
    output wire         active,
    output wire         read_wait,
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

    localparam [2:0] SLOT_IDLE    = 3'd0;
    localparam [2:0] SLOT_TAGRD   = 3'd1;
    localparam [2:0] SLOT_TAGWAIT = 3'd2;
    localparam [2:0] SLOT_RESERVE = 3'd3;
    localparam [2:0] SLOT_READOUT = 3'd4;
    localparam [2:0] SLOT_GRANT   = 3'd5;
    localparam [2:0] SLOT_BEATS   = 3'd6;
    localparam [2:0] SLOT_TAGWR   = 3'd7;

    reg  [2:0]   state;
    reg  [24:0]  new_tag;
    reg          new_dirty;
    reg  [107:0] row;
    reg  [3:0]   count;
    reg          committed;
    reg          reserved;

    // Victim choice
    wire [3:0] read_valid_bits = {tag_rdata1[28], tag_rdata1[1], tag_rdata0[28], tag_rdata0[1]};
    wire [3:0] read_dirty_bits = {tag_rdata1[27], tag_rdata1[0], tag_rdata0[27], tag_rdata0[0]};
    wire [1:0] choice = ~read_valid_bits[0] ? 2'd0 : (~read_valid_bits[1] ? 2'd1 : (~read_valid_bits[2] ? 2'd2 : (~read_valid_bits[3] ? 2'd3 : plru_victim)));
    wire [53:0] victim_pair = way[1] ? row[107:54] : row[53:0];
    wire [26:0] new_word = {new_tag, 1'b1, new_dirty};

    // A clean victim's way is claimed once its grant may go, and the grant waits for the lookup's
    // access to that way to end.
    wire way_in_use = lk_sequence & (lk_way == way);
    wire clean_claim = (state == SLOT_GRANT) & ~victim_dirty & grant_open;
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
                        state <= read_grant ? SLOT_TAGWAIT : SLOT_TAGRD;
                    end
                end
                SLOT_TAGRD: begin
                    if (read_grant) begin
                        state <= SLOT_TAGWAIT;
                    end
                end
                SLOT_TAGWAIT: begin
                    count <= 4'd0;
                    state <= (read_valid_bits[choice] & read_dirty_bits[choice]) ? SLOT_RESERVE : SLOT_GRANT;
                end
                SLOT_RESERVE: begin
                    if (!way_in_use) begin
                        reserved <= 1'b1;
                        state <= SLOT_READOUT;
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
                        reserved <= 1'b1;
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

    // The dirty flag is the offer's as it stands when the grant goes up. An acknowledged write of
    // the group also sets it, in case a merge was decided after the offer was taken.
    always @(posedge clk) begin
        if (take) begin
            entry <= take_entry;
            new_tag <= take_tag;
            set <= take_set;
            new_dirty <= 1'b0;
        end else if ((grant_loaded & offer_dirty) | (write_merged & active & (merged_tag == new_tag) & (merged_set == set))) begin
            new_dirty <= 1'b1;
        end
        if (state == SLOT_TAGWAIT) begin
            row <= {tag_rdata1, tag_rdata0};
            way <= choice;
            victim_dirty <= read_valid_bits[choice] & read_dirty_bits[choice];
        end
    end

    assign active = (state != SLOT_IDLE);
    assign read_wait = (state == SLOT_TAGRD);
    assign before_grant = (state != SLOT_IDLE) & (state != SLOT_BEATS) & (state != SLOT_TAGWR);
    assign uncommitted = active & ~committed;
    assign streaming = (state == SLOT_BEATS) & ~committed;
    assign way_claim = reserved | (state == SLOT_RESERVE) | clean_claim;
    assign readout_valid = readout_go;
    assign readout_row = {set, count[2:0]};
    assign grant_req = (state == SLOT_GRANT) & (victim_dirty | (clean_claim & ~way_in_use));
    assign victim_tag = way[0] ? victim_pair[53:29] : victim_pair[26:2];
    assign beat_row = {set, count[2:0]};
    assign wr_req = (state == SLOT_TAGWR);
    assign wr_macro = way[1];
    assign wr_pair = way[0] ? {new_word, victim_pair[26:0]} : {victim_pair[53:27], new_word};

endmodule
