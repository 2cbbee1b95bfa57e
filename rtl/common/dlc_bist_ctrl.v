// March C- controller and pattern generator for one group of macros. While run is high it walks the
// six elements at one operation a cycle on registered outputs, and the expected value of each read
// follows a cycle later, with the macro's read data. done rises once the analyzers have settled
// after the last read and stays high until run falls.

module dlc_bist_ctrl #(
    parameter ADDR_WIDTH = 8
) (
    input                       clk,
    input                       rst_n,
    input                       run,
    output reg                  active,
    output reg [ADDR_WIDTH-1:0] addr,
    output reg                  write,
    output reg                  read,
    output reg                  data_bit,
    output reg                  expect_valid,
    output reg                  expect_bit,
    output reg [ADDR_WIDTH-1:0] expect_addr,
    output reg                  done
);

    localparam [ADDR_WIDTH-1:0] ADDR_FIRST = {ADDR_WIDTH{1'b0}};
    localparam [ADDR_WIDTH-1:0] ADDR_LAST  = {ADDR_WIDTH{1'b1}};

    // Five cycles cover the read latency, two analyzer stages and the wrapper's register.
    localparam [2:0] DRAIN_CYCLES = 3'd5;

    // March C- element and phase
    reg [2:0] element;
    reg       phase;
    reg       draining;
    reg [2:0] drain_count;

    // Current operation
    wire two_ops       = (element != 3'd0) && (element != 3'd5);
    wire down          = (element == 3'd3) || (element == 3'd4);
    wire addr_done     = !two_ops || phase;
    wire at_end        = down ? (addr == ADDR_FIRST) : (addr == ADDR_LAST);
    wire element_end   = addr_done && at_end;
    wire march_end     = element_end && (element == 3'd5);

    // Next operation
    wire [2:0] next_element = element_end ? element + 3'd1 : element;
    wire       next_phase   = two_ops && !phase;
    wire       next_down    = (next_element == 3'd3) || (next_element == 3'd4);
    wire       next_two_ops = (next_element != 3'd0) && (next_element != 3'd5);
    wire       next_read    = (next_element == 3'd5) || (next_two_ops && !next_phase);
    wire       next_invert  = (next_element == 3'd2) || (next_element == 3'd4);
    wire       next_data    = next_two_ops && (next_phase ^ next_invert);

    reg [ADDR_WIDTH-1:0] next_addr;

    always @(*) begin
        if (element_end) begin
            next_addr = next_down ? ADDR_LAST : ADDR_FIRST;
        end else if (addr_done) begin
            next_addr = down ? addr - 1'b1 : addr + 1'b1;
        end else begin
            next_addr = addr;
        end
    end

    // Sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            active      <= 1'b0;
            element     <= 3'd0;
            phase       <= 1'b0;
            addr        <= ADDR_FIRST;
            write       <= 1'b0;
            read        <= 1'b0;
            data_bit    <= 1'b0;
            draining    <= 1'b0;
            drain_count <= 3'd0;
            done        <= 1'b0;
        end else if (!run) begin
            active   <= 1'b0;
            write    <= 1'b0;
            read     <= 1'b0;
            draining <= 1'b0;
            done     <= 1'b0;
        end else if (active) begin
            if (march_end) begin
                active      <= 1'b0;
                write       <= 1'b0;
                read        <= 1'b0;
                draining    <= 1'b1;
                drain_count <= DRAIN_CYCLES;
            end else begin
                element  <= next_element;
                phase    <= next_phase;
                addr     <= next_addr;
                write    <= !next_read;
                read     <= next_read;
                data_bit <= next_data;
            end
        end else if (draining) begin
            drain_count <= drain_count - 3'd1;
            if (drain_count == 3'd1) begin
                draining <= 1'b0;
                done     <= 1'b1;
            end
        end else if (!done) begin
            active   <= 1'b1;
            element  <= 3'd0;
            phase    <= 1'b0;
            addr     <= ADDR_FIRST;
            write    <= 1'b1;
            read     <= 1'b0;
            data_bit <= 1'b0;
        end
    end

    // Expected read data
    always @(posedge clk) begin
        if (!rst_n) begin
            expect_valid <= 1'b0;
            expect_bit   <= 1'b0;
            expect_addr  <= ADDR_FIRST;
        end else begin
            expect_valid <= read;
            expect_bit   <= data_bit;
            expect_addr  <= addr;
        end
    end

endmodule
