// Register port side of the register file, on csr_clk. Each access, and each CONFIG reload that the
// core asks for, goes to the core as a four-phase level handshake whose fields stay stable until
// the acknowledge is seen. The port acknowledges only after the core has answered, so nothing is
// acknowledged while the core is in reset. The master copy of CONFIG is kept here.

module dlc_csr_port (
    input             csr_clk,
    input             port_rst_n,
    input             handshake_rst_n,

    input             csr_req,
    output reg        csr_ack,
    input             csr_write,
    input      [7:0]  csr_addr,
    // Only CONFIG[7:0] is writable.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] csr_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] csr_rdata,

    output reg        req_level,
    output reg        req_write,
    output reg [7:0]  req_addr,
    output reg [7:0]  req_wdata,
    input             ack_level,
    input      [31:0] ack_rdata,
    input             reload_level
);

    localparam [7:0] ADDR_CONFIG  = 8'h04;
    localparam [7:0] CONFIG_RESET = 8'h20;

    // Core levels
    wire ack_seen;
    wire reload_seen;

    dlc_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk   (csr_clk),
        .rst_n (handshake_rst_n),
        .d     ({reload_level, ack_level}),
        .q     ({reload_seen, ack_seen})
    );

    // CONFIG master copy
    reg [7:0] config_retry_wait;

    // The reload goes out unasked, because a reset here always comes with a core reset.
    reg reload_due;

    wire idle          = !req_level && !ack_seen;
    wire reload_wanted = reload_due || reload_seen;
    wire launch_reload = idle && reload_wanted;
    wire launch_access = idle && !reload_wanted && csr_req && !csr_ack;
    wire config_write  = launch_access && csr_write && (csr_addr == ADDR_CONFIG);

    always @(posedge csr_clk) begin
        if (!port_rst_n) begin
            config_retry_wait <= CONFIG_RESET;
        end else if (config_write) begin
            config_retry_wait <= csr_wdata[7:0];
        end
    end

    // Handshake to the core
    reg access_pending;

    always @(posedge csr_clk) begin
        if (!handshake_rst_n) begin
            req_level      <= 1'b0;
            req_write      <= 1'b0;
            req_addr       <= 8'd0;
            req_wdata      <= 8'd0;
            access_pending <= 1'b0;
            reload_due     <= 1'b1;
        end else if (launch_reload) begin
            req_level      <= 1'b1;
            req_write      <= 1'b1;
            req_addr       <= ADDR_CONFIG;
            req_wdata      <= config_retry_wait;
            access_pending <= 1'b0;
            reload_due     <= 1'b0;
        end else if (launch_access) begin
            req_level      <= 1'b1;
            req_write      <= csr_write;
            req_addr       <= csr_addr;
            req_wdata      <= csr_wdata[7:0];
            access_pending <= 1'b1;
        end else if (req_level && ack_seen) begin
            req_level      <= 1'b0;
            access_pending <= 1'b0;
        end
    end

    // Port acknowledge
    wire access_answered = req_level && ack_seen && access_pending;
    // CONFIG is read from the master copy, because the core copy may still wait for its reload.
    wire config_read     = !req_write && (req_addr == ADDR_CONFIG);

    always @(posedge csr_clk) begin
        if (!port_rst_n) begin
            csr_ack   <= 1'b0;
            csr_rdata <= 32'd0;
        end else if (access_answered) begin
            csr_ack   <= 1'b1;
            csr_rdata <= config_read ? {24'd0, config_retry_wait} : ack_rdata;
        end else if (!csr_req) begin
            csr_ack   <= 1'b0;
        end
    end

endmodule
