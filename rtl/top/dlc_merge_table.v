// Miss-merge table. Each entry holds one outstanding group with its address, its progress from
// allocation to grant, four read attach slots, the written-byte mask of merged writes and the
// write-back queue entries that it must wait for. An entry matches later misses from allocation
// until its grant and is freed once its install is committed. The table only applies what the
// units around it decide.
module dlc_merge_table #(
    parameter DEPTH = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 apply_valid,
    input  wire                 apply_retry,
    input  wire                 apply_allocate,
    input  wire                 apply_write,
    input  wire [DEPTH-1:0]     apply_select,
    input  wire [1:0]           apply_slot,
    input  wire [31:0]          apply_group,
    input  wire [1:0]           apply_line,
    input  wire [7:0]           apply_id,
    input  wire [7:0]           apply_wait,
    input  wire [7:0]           queue_retire,
    input  wire [DEPTH-1:0]     sent_select,
    input  wire [DEPTH-1:0]     filled_select,
    input  wire [DEPTH-1:0]     offered_select,
    input  wire [DEPTH-1:0]     granted_select,
    input  wire [DEPTH-1:0]     freed_select,
    input  wire                 mask_set_valid,
    input  wire [3:0]           mask_set_entry,
    input  wire [2:0]           mask_set_beat,
    input  wire [31:0]          mask_set_bytes,
    output wire [DEPTH-1:0]     entry_free,
    output wire [DEPTH-1:0]     entry_matchable,
    output wire [DEPTH-1:0]     entry_sendable,
    output wire [DEPTH-1:0]     entry_filling,
    output wire [DEPTH-1:0]     entry_offered,
    output wire [DEPTH-1:0]     entry_merged,
    output wire [32*DEPTH-1:0]  entry_group,
    output wire [4*DEPTH-1:0]   slot_valid,
    output wire [8*DEPTH-1:0]   slot_line,
    output wire [32*DEPTH-1:0]  slot_id,
    output wire [256*DEPTH-1:0] written_mask
);

    genvar e;
    genvar k;
    genvar b;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg         valid;
            reg         sent;
            reg         filled;
            reg         granted;
            reg         offered;
            reg         merged;
            reg  [3:0]  slots;
            reg  [7:0]  waiting;
            reg  [31:0] group;
            wire [7:0]  lines;
            wire [31:0] ids;
            wire [255:0] mask;
            wire        accepted;
            wire        allocate;
            wire        attach;
            wire        mask_set;

            assign accepted = apply_valid & ~apply_retry & apply_select[e];
            assign allocate = accepted & apply_allocate;
            assign attach = accepted & ~apply_allocate & ~apply_write;
            assign mask_set = mask_set_valid & (mask_set_entry == e);

            // Progress
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    sent <= 1'b0;
                    filled <= 1'b0;
                    granted <= 1'b0;
                    offered <= 1'b0;
                    merged <= 1'b0;
                    slots <= 4'b0;
                    waiting <= 8'b0;
                end else begin
                    if (allocate) begin
                        valid <= 1'b1;
                        sent <= 1'b0;
                        filled <= 1'b0;
                        granted <= 1'b0;
                        offered <= 1'b0;
                        merged <= apply_write;
                        slots <= {3'b000, ~apply_write};
                        waiting <= apply_wait;
                    end else begin
                        if (freed_select[e]) begin
                            valid <= 1'b0;
                        end
                        if (sent_select[e]) begin
                            sent <= 1'b1;
                        end
                        if (filled_select[e]) begin
                            filled <= 1'b1;
                        end
                        if (granted_select[e]) begin
                            granted <= 1'b1;
                        end
                        if (offered_select[e]) begin
                            offered <= 1'b1;
                        end
                        if (accepted & apply_write) begin
                            merged <= 1'b1;
                        end
                        if (attach) begin
                            slots[apply_slot] <= 1'b1;
                        end
                        waiting <= waiting & ~queue_retire;
                    end
                end
            end

            // Group
            wire group_clk;

            dlc_clock_gate u_group_gate (
                .clk         (clk),
                .enable      (allocate),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk) begin
                group <= apply_group;
            end

            // Attached reads
            for (k = 0; k < 4; k = k + 1) begin : g_slot
                wire       slot_clk;
                reg  [1:0] slot_line_held;
                reg  [7:0] slot_id_held;

                dlc_clock_gate u_slot_gate (
                    .clk         (clk),
                    .enable      ((allocate & (k == 0)) | (attach & (apply_slot == k))),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    slot_line_held <= apply_line;
                    slot_id_held <= apply_id;
                end

                assign lines[2*k +: 2] = slot_line_held;
                assign ids[8*k +: 8] = slot_id_held;
            end

            // Written bytes per beat
            for (b = 0; b < 8; b = b + 1) begin : g_beat
                wire        mask_clk;
                reg  [31:0] beat_mask;

                dlc_clock_gate u_mask_gate (
                    .clk         (clk),
                    .enable      (allocate | (mask_set & (mask_set_beat == b))),
                    .test_enable (scan_en),
                    .gated_clk   (mask_clk)
                );

                always @(posedge mask_clk) begin
                    beat_mask <= allocate ? 32'b0 : (beat_mask | mask_set_bytes);
                end

                assign mask[32*b +: 32] = beat_mask;
            end

            assign entry_free[e] = ~valid;
            assign entry_matchable[e] = valid & ~granted;
            assign entry_sendable[e] = valid & ~sent & ~(|waiting);
            assign entry_filling[e] = valid & sent & ~filled;
            assign entry_offered[e] = offered;
            assign entry_merged[e] = merged;
            assign entry_group[32*e +: 32] = group;
            assign slot_valid[4*e +: 4] = slots;
            assign slot_line[8*e +: 8] = lines;
            assign slot_id[32*e +: 32] = ids;
            assign written_mask[256*e +: 256] = mask;
        end
    endgenerate

endmodule
