// Tree pseudo-LRU per set
module dlc_slice_plru (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       hit_update,
    input  wire [4:0] hit_set,
    input  wire [1:0] hit_way,
    input  wire       fill_update,
    input  wire [4:0] fill_set,
    input  wire [1:0] fill_way,
    input  wire [4:0] read_set,
    output wire [1:0] victim_way
);

    // Bit 0 names the older pair (1 for ways 2-3), bit 1 the older of ways 0-1 and bit 2 the older
    // of ways 2-3.
    reg  [2:0] tree [0:31];
    wire [2:0] read_tree;
    genvar     set;

    // A hit and a fill never update one set in the same cycle.
    generate
        for (set = 0; set < 32; set = set + 1) begin : g_set
            localparam [4:0] SET_INDEX = set;

            always @(posedge clk) begin
                if (!rst_n) begin
                    tree[set] <= 3'b000;
                end else if (hit_update && hit_set == SET_INDEX) begin
                    tree[set] <= touch(tree[set], hit_way);
                end else if (fill_update && fill_set == SET_INDEX) begin
                    tree[set] <= touch(tree[set], fill_way);
                end
            end
        end
    endgenerate

    function [2:0] touch;
        input [2:0] bits;
        input [1:0] way;
        begin
            touch = bits;
            touch[0] = ~way[1];
            if (way[1]) begin
                touch[2] = ~way[0];
            end else begin
                touch[1] = ~way[0];
            end
        end
    endfunction

    assign read_tree = tree[read_set];
    assign victim_way = read_tree[0] ? {1'b1, read_tree[2]} : {1'b0, read_tree[1]};

endmodule
