// Install offers. Each slice has a queue of its entries in the order in which their fills
// completed, and the head is offered until the slice's grant for it arrives. The next entry
// replaces it on the edge that takes the grant, so off_valid stays high between back-to-back
// offers. No offer is raised while a write miss of the same slice is in the matcher, so an offer's
// dirty flag includes every write merged into its entry.
module dlc_install_offer #(
    parameter DEPTH = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [DEPTH-1:0]    filled_select,
    input  wire [32*DEPTH-1:0] entry_group,
    input  wire [DEPTH-1:0]    entry_merged,
    input  wire [3:0]          grant_seen,
    input  wire [3:0]          busy_slices,
    output wire [DEPTH-1:0]    offered_select,
    output wire [3:0]          off_valid,
    output wire [15:0]         off_entry,
    output wire [99:0]         off_tag,
    output wire [19:0]         off_set,
    output wire [3:0]          off_dirty
);

    localparam POINTER = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);
    localparam [POINTER-1:0] LAST = DEPTH[POINTER-1:0] - 1'b1;

    integer i;

    reg                filled_valid;
    reg  [POINTER-1:0] filled_entry;
    reg  [1:0]         filled_slice;
    wire [DEPTH-1:0]   offered_vector [0:3];

    always @(*) begin
        filled_valid = 1'b0;
        filled_entry = {POINTER{1'b0}};
        filled_slice = 2'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            filled_valid = filled_valid | filled_select[i];
            filled_entry = filled_entry | ({POINTER{filled_select[i]}} & i[POINTER-1:0]);
            filled_slice = filled_slice | ({2{filled_select[i]}} & entry_group[32*i +: 2]);
        end
    end

    genvar s;
    genvar e;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            integer            j;
            reg  [POINTER-1:0] queue [0:DEPTH-1];
            reg  [POINTER-1:0] read_ptr;
            reg  [POINTER-1:0] write_ptr;
            reg  [POINTER:0]   count;
            wire               push;
            wire               pop;
            wire               raise;
            wire               available;
            wire [POINTER-1:0] read_next;
            wire [POINTER-1:0] head;
            reg  [31:0]        head_group;
            reg                head_merged;
            reg                offer_valid;
            reg  [POINTER-1:0] offer_entry;
            reg  [24:0]        offer_tag;
            reg  [4:0]         offer_set;
            reg                offer_dirty;
            wire               offer_clk;

            assign push = filled_valid & (filled_slice == s);
            assign pop = offer_valid & grant_seen[s];
            assign read_next = (read_ptr == LAST) ? {POINTER{1'b0}} : read_ptr + 1'b1;
            assign head = pop ? queue[read_next] : queue[read_ptr];
            assign available = pop ? (count > 1) : (count != 0);
            assign raise = (~offer_valid | pop) & available & ~busy_slices[s];

            always @(*) begin
                head_group = 32'b0;
                head_merged = 1'b0;
                for (j = 0; j < DEPTH; j = j + 1) begin
                    head_group = head_group | ({32{head == j[POINTER-1:0]}} & entry_group[32*j +: 32]);
                    head_merged = head_merged | ((head == j[POINTER-1:0]) & entry_merged[j]);
                end
            end

            // Completion order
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
                        read_ptr <= read_next;
                    end
                    count <= count + push - pop;
                end
            end

            always @(posedge clk) begin
                if (push) begin
                    queue[write_ptr] <= filled_entry;
                end
            end

            // Offer
            always @(posedge clk) begin
                if (!rst_n) begin
                    offer_valid <= 1'b0;
                end else if (raise) begin
                    offer_valid <= 1'b1;
                end else if (pop) begin
                    offer_valid <= 1'b0;
                end
            end

            dlc_clock_gate u_offer_gate (
                .clk         (clk),
                .enable      (raise),
                .test_enable (scan_en),
                .gated_clk   (offer_clk)
            );

            always @(posedge offer_clk) begin
                offer_entry <= head;
                offer_tag <= head_group[31:7];
                offer_set <= head_group[6:2];
                offer_dirty <= head_merged;
            end

            for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
                assign offered_vector[s][e] = raise & (head == e);
            end

            assign off_valid[s] = offer_valid;
            assign off_entry[4*s +: POINTER] = offer_entry;
            if (POINTER < 4) begin : g_pad
                assign off_entry[4*s+POINTER +: 4-POINTER] = {(4-POINTER){1'b0}};
            end
            assign off_tag[25*s +: 25] = offer_tag;
            assign off_set[5*s +: 5] = offer_set;
            assign off_dirty[s] = offer_dirty;
        end
    endgenerate

    assign offered_select = offered_vector[0] | offered_vector[1] | offered_vector[2] | offered_vector[3];

endmodule
