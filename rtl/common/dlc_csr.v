// Register file with its port on csr_clk and its counters and CONFIG copy in the core domain. Each
// reset is synchronized into the other domain and clears both halves of the handshake, so a reset
// of either domain alone leaves the handshake idle. The counters count core events and reset with
// the core alone.

module dlc_csr (
    input         csr_clk,
    input         csr_rst_n,
    input         csr_req,
    output        csr_ack,
    input         csr_write,
    input  [7:0]  csr_addr,
    input  [31:0] csr_wdata,
    output [31:0] csr_rdata,

    input         clk,
    input         rst_n,
    output [7:0]  cfg_retry_wait,
    input  [2:0]  event_hits,
    input         event_miss,
    input         event_retry,
    input         event_dropped,
    input         event_writeback,
    input         status_ready,
    input         status_bist_running,
    input         status_bist_done,
    input         status_bist_fail,
    input         status_bist_refused
);

    // Register port resets
    wire port_rst_n;
    wire core_rst_at_port_n;

    dlc_reset_sync u_port_reset_sync (
        .clk       (csr_clk),
        .rst_in_n  (csr_rst_n),
        .rst_out_n (port_rst_n)
    );

    dlc_reset_sync u_core_reset_at_port_sync (
        .clk       (csr_clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_at_port_n)
    );

    wire port_handshake_rst_n = port_rst_n && core_rst_at_port_n;

    // Core side resets
    wire port_rst_at_core_n;

    dlc_reset_sync u_port_reset_at_core_sync (
        .clk       (clk),
        .rst_in_n  (csr_rst_n),
        .rst_out_n (port_rst_at_core_n)
    );

    wire core_handshake_rst_n = rst_n && port_rst_at_core_n;

    // Handshake
    wire        req_level;
    wire        req_write;
    wire [7:0]  req_addr;
    wire [7:0]  req_wdata;
    wire        ack_level;
    wire [31:0] ack_rdata;
    wire        reload_level;

    dlc_csr_port u_port (
        .csr_clk         (csr_clk),
        .port_rst_n      (port_rst_n),
        .handshake_rst_n (port_handshake_rst_n),
        .csr_req         (csr_req),
        .csr_ack         (csr_ack),
        .csr_write       (csr_write),
        .csr_addr        (csr_addr),
        .csr_wdata       (csr_wdata),
        .csr_rdata       (csr_rdata),
        .req_level       (req_level),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack_level       (ack_level),
        .ack_rdata       (ack_rdata),
        .reload_level    (reload_level)
    );

    // Event counters
    wire [31:0] hits;
    wire [31:0] misses;
    wire [31:0] retries;
    wire [31:0] dropped;
    wire [31:0] writebacks;

    dlc_csr_counter #(
        .INCREMENT_WIDTH (3)
    ) u_hits (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (event_hits),
        .count     (hits)
    );

    dlc_csr_counter u_misses (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (event_miss),
        .count     (misses)
    );

    dlc_csr_counter u_retries (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (event_retry),
        .count     (retries)
    );

    dlc_csr_counter u_dropped (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (event_dropped),
        .count     (dropped)
    );

    dlc_csr_counter u_writebacks (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (event_writeback),
        .count     (writebacks)
    );

    // Core side
    wire [4:0] status = {status_bist_refused, status_bist_fail, status_bist_done,
                         status_bist_running, status_ready};

    dlc_csr_core u_core (
        .clk             (clk),
        .rst_n           (rst_n),
        .handshake_rst_n (core_handshake_rst_n),
        .req_level       (req_level),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack_level       (ack_level),
        .ack_rdata       (ack_rdata),
        .reload_level    (reload_level),
        .cfg_retry_wait  (cfg_retry_wait),
        .hits            (hits),
        .misses          (misses),
        .retries         (retries),
        .dropped         (dropped),
        .writebacks      (writebacks),
        .status          (status)
    );

endmodule
