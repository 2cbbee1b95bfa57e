// Core side of the register file. A request is taken once its level has passed the synchronizer,
// and in the next cycle a CONFIG write updates the core copy or a read takes a snapshot of a status
// or counter register, held until the request falls. After each reset of the handshake the core
// asks the port to reload CONFIG.

module dlc_csr_core (
    input             clk,
    input             rst_n,
    input             handshake_rst_n,

    input             req_level,
    input             req_write,
    input      [7:0]  req_addr,
    input      [7:0]  req_wdata,
    output reg        ack_level,
    output reg [31:0] ack_rdata,
    output reg        reload_level,

    output reg [7:0]  cfg_retry_wait,

    input      [31:0] hits,
    input      [31:0] misses,
    input      [31:0] retries,
    input      [31:0] dropped,
    input      [31:0] writebacks,
    input      [4:0]  status
);

    localparam [7:0]  ADDR_ID         = 8'h00;
    localparam [7:0]  ADDR_CONFIG     = 8'h04;
    localparam [7:0]  ADDR_STATUS     = 8'h08;
    localparam [7:0]  ADDR_HITS       = 8'h10;
    localparam [7:0]  ADDR_MISSES     = 8'h14;
    localparam [7:0]  ADDR_RETRIES    = 8'h18;
    localparam [7:0]  ADDR_DROPPED    = 8'h1C;
    localparam [7:0]  ADDR_WRITEBACKS = 8'h20;
    localparam [31:0] ID_VALUE        = 32'h444C4301;
    localparam [7:0]  CONFIG_RESET    = 8'h20;

    // Port request
    wire req_seen;

    dlc_sync u_req_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (req_level),
        .q     (req_seen)
    );

    reg        take_pending;
    reg        take_write;
    reg [7:0]  take_addr;
    reg [7:0]  take_wdata;

    wire take = req_seen && !ack_level && !take_pending;

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            take_pending <= 1'b0;
            take_write   <= 1'b0;
            take_addr    <= 8'd0;
            take_wdata   <= 8'd0;
        end else if (take) begin
            take_pending <= 1'b1;
            take_write   <= req_write;
            take_addr    <= req_addr;
            take_wdata   <= req_wdata;
        end else begin
            take_pending <= 1'b0;
        end
    end

    // Read snapshot
    reg [31:0] read_value;

    always @(*) begin
        case (take_addr)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_STATUS:     read_value = {27'd0, status};
            ADDR_HITS:       read_value = hits;
            ADDR_MISSES:     read_value = misses;
            ADDR_RETRIES:    read_value = retries;
            ADDR_DROPPED:    read_value = dropped;
            ADDR_WRITEBACKS: read_value = writebacks;
            default:         read_value = 32'd0;
        endcase
    end

    wire config_write = take_pending && take_write && (take_addr == ADDR_CONFIG);

    // Acknowledge
    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            ack_level    <= 1'b0;
            reload_level <= 1'b1;
        end else begin
            if (take_pending) begin
                ack_level <= 1'b1;
            end else if (!req_seen) begin
                ack_level <= 1'b0;
            end
            if (config_write) begin
                reload_level <= 1'b0;
            end
        end
    end

    // No reset on the answer, because an acknowledge raised just before a core reset can still
    // reach the port and its data must stay valid.
    always @(posedge clk) begin
        if (take_pending) begin
            ack_rdata <= take_write ? 32'd0 : read_value;
        end
    end

    // CONFIG core copy
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_retry_wait <= CONFIG_RESET;
        end else if (config_write) begin
            cfg_retry_wait <= take_wdata;
        end
    end

endmodule
