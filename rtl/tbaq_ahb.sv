// ======================================================================
// tbaq_ahb.sv
// Control unit with its clock-domain crossings
// ======================================================================

module tbaq_ahb
    import tbaq_ahb_pkg::*;
(
    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,

    // Core
    input  logic        clk,
    input  logic        rst_core_n,
    output logic        cfg_enable,
    output logic [16:0] cfg_budget,
    output logic [15:0] cfg_line_length,
    output logic        cmd_flush,
    input  logic        ev_block_done,
    input  logic        ev_framing_error,
    input  logic        ev_flush_done,
    input  logic        stat_flushing,
    input  logic        stat_busy,
    input  logic        stat_bist_active,
    input  logic        alloc_done,
    input  logic [8:0]  alloc_k,
    input  logic [7:0]  alloc_m,
    input  logic [16:0] alloc_bits
);

    logic    host_alive;
    logic    core_alive;
    logic    host_ready;
    logic    core_ready;
    config_t copy_send_data;
    config_t copy_receive_data;
    logic    copy_send;
    logic    copy_idle;
    logic    copy_valid;
    status_t snapshot_send_data;
    status_t snapshot_receive_data;
    logic    snapshot_send;
    logic    snapshot_idle;
    logic    snapshot_valid;

    // ==================================================================
    // Reset state of each side
    // ==================================================================

    // Low from the assertion of each side's reset to the first clock edge
    // after its release, and seen by the other side through a synchronizer
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            host_alive <= 1'b0;
        end else begin
            host_alive <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    tbaq_sync u_host_alive_sync (
        .clk   (clk),
        .rst_n (rst_core_n),
        .d     (host_alive),
        .q     (host_ready)
    );

    tbaq_sync u_core_alive_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_alive),
        .q     (core_ready)
    );

    // ==================================================================
    // Fabric side
    // ==================================================================

    tbaq_ahb_slave u_slave (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hrdata         (hrdata),
        .hresp          (hresp),
        .irq            (irq),
        .core_ready     (core_ready),
        .copy_data      (copy_send_data),
        .copy_send      (copy_send),
        .copy_idle      (copy_idle),
        .snapshot       (snapshot_receive_data),
        .snapshot_valid (snapshot_valid)
    );

    // ==================================================================
    // Crossings
    // ==================================================================

    // configuration, fabric to core
    tbaq_handshake #(
        .WIDTH       ($bits(config_t)),
        .RESET_VALUE ('0)
    ) u_config (
        .src_clk   (hclk),
        .src_rst_n (hresetn),
        .src_abort (!core_ready),
        .src_send  (copy_send),
        .src_data  (copy_send_data),
        .src_idle  (copy_idle),
        .dst_clk   (clk),
        .dst_rst_n (rst_core_n),
        .dst_clear (1'b0),
        .dst_data  (copy_receive_data),
        .dst_valid (copy_valid)
    );

    // status, core to fabric, cleared to the reset snapshot while the core is in reset
    tbaq_handshake #(
        .WIDTH       ($bits(status_t)),
        .RESET_VALUE (STATUS_RESET)
    ) u_status (
        .src_clk   (clk),
        .src_rst_n (rst_core_n),
        .src_abort (!host_ready),
        .src_send  (snapshot_send),
        .src_data  (snapshot_send_data),
        .src_idle  (snapshot_idle),
        .dst_clk   (hclk),
        .dst_rst_n (hresetn),
        .dst_clear (!core_ready),
        .dst_data  (snapshot_receive_data),
        .dst_valid (snapshot_valid)
    );

    // ==================================================================
    // Core side
    // ==================================================================

    tbaq_ctrl u_ctrl (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .host_ready       (host_ready),
        .copy_data        (copy_receive_data),
        .copy_valid       (copy_valid),
        .cfg_enable       (cfg_enable),
        .cfg_budget       (cfg_budget),
        .cfg_line_length  (cfg_line_length),
        .cmd_flush        (cmd_flush),
        .ev_block_done    (ev_block_done),
        .ev_framing_error (ev_framing_error),
        .ev_flush_done    (ev_flush_done),
        .stat_flushing    (stat_flushing),
        .stat_busy        (stat_busy),
        .stat_bist_active (stat_bist_active),
        .alloc_done       (alloc_done),
        .alloc_k          (alloc_k),
        .alloc_m          (alloc_m),
        .alloc_bits       (alloc_bits),
        .snapshot         (snapshot_send_data),
        .snapshot_send    (snapshot_send),
        .snapshot_idle    (snapshot_idle)
    );

endmodule
