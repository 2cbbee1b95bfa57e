// Fill staging buffer
module dlc_stage_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_enable,
    input  wire [6:0]   write_row,
    input  wire [255:0] write_data,
    input  wire [31:0]  write_bytes,
    input  wire         read_enable,
    input  wire [6:0]   read_row,
    output wire [255:0] read_data,
    input  wire         bist_active,
    input  wire [6:0]   bist_addr,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire         bist_data_bit,
    input  wire         bist_start,
    input  wire         bist_expect_valid,
    input  wire         bist_expect_bit,
    input  wire [6:0]   bist_expect_addr,
    output wire [35:0]  bist_result
);

    wire [255:0] write_mask;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_byte
            assign write_mask[8*b +: 8] = {8{write_bytes[b]}};
        end
    endgenerate

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            dlc_stage_ram u_ram (
                .clk               (clk),
                .rst_n             (rst_n),
                .write_enable      (write_enable),
                .write_row         (write_row),
                .write_data        (write_data[64*m +: 64]),
                .write_mask        (write_mask[64*m +: 64]),
                .read_enable       (read_enable),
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
