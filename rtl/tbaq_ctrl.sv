// ======================================================================
// tbaq_ctrl.sv
// Core-side configuration, event and status registers
// ======================================================================

module tbaq_ctrl
    import tbaq_ahb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Fabric state seen through its synchronizer
    input  logic        host_ready,

    // Configuration copy from the fabric side
    input  config_t     copy_data,
    input  logic        copy_valid,

    // Applied configuration and commands
    output logic        cfg_enable,
    output logic [16:0] cfg_budget,
    output logic [15:0] cfg_line_length,
    output logic        cmd_flush,

    // Events and state of the data path
    input  logic        ev_block_done,
    input  logic        ev_framing_error,
    input  logic        ev_flush_done,
    input  logic        stat_flushing,
    input  logic        stat_busy,
    input  logic        stat_bist_active,
    input  logic        alloc_done,
    input  logic [8:0]  alloc_k,
    input  logic [7:0]  alloc_m,
    input  logic [16:0] alloc_bits,

    // Status snapshot to the fabric side
    output status_t     snapshot,
    output logic        snapshot_send,
    input  logic        snapshot_idle
);

    logic        configured;
    logic        apply;
    logic [2:0]  events;
    logic [2:0]  events_pending;
    logic [31:0] block_count;
    logic [8:0]  water_k;
    logic [7:0]  water_m;
    logic [16:0] bits_used;

    // ==================================================================
    // Applied configuration
    // ==================================================================

    // While the fabric side is in reset the core drops its copy and stays
    // disabled, keeping budget and line length until the next copy.
    assign apply = copy_valid && host_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            configured      <= 1'b0;
            cfg_enable      <= 1'b0;
            cfg_budget      <= BUDGET_MAX;
            cfg_line_length <= LINE_LENGTH_RESET;
            cmd_flush       <= 1'b0;
        end else begin
            if (!host_ready) begin
                configured <= 1'b0;
                cfg_enable <= 1'b0;
            end else if (apply) begin
                configured <= 1'b1;
                cfg_enable <= copy_data.enable;
            end

            if (apply) begin
                cfg_budget      <= copy_data.budget;
                cfg_line_length <= copy_data.line_length;
            end

            cmd_flush <= apply && copy_data.flush;
        end
    end

    // ==================================================================
    // Events and counters
    // ==================================================================

    assign events = {ev_flush_done, ev_framing_error, ev_block_done};

    // Pending events move into each snapshot as it is sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_pending <= 3'b000;
        end else if (!host_ready) begin
            events_pending <= 3'b000;
        end else if (snapshot_send) begin
            events_pending <= events;
        end else begin
            events_pending <= events_pending | events;
        end
    end

    // block count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 32'd0;
        end else if (ev_block_done) begin
            block_count <= block_count + 32'd1;
        end
    end

    // last allocation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            water_k   <= 9'd0;
            water_m   <= 8'd0;
            bits_used <= 17'd0;
        end else if (alloc_done) begin
            water_k   <= alloc_k;
            water_m   <= alloc_m;
            bits_used <= alloc_bits;
        end
    end

    // ==================================================================
    // Status snapshot
    // ==================================================================

    // A new snapshot leaves as soon as the previous one is acknowledged
    assign snapshot_send = snapshot_idle && host_ready;

    assign snapshot.block_done    = events_pending[0];
    assign snapshot.framing_error = events_pending[1];
    assign snapshot.flush_done    = events_pending[2];
    assign snapshot.enable        = cfg_enable;
    assign snapshot.configured    = configured;
    assign snapshot.budget        = cfg_budget;
    assign snapshot.line_length   = cfg_line_length;
    assign snapshot.flushing      = stat_flushing;
    assign snapshot.busy          = stat_busy;
    assign snapshot.bist_active   = stat_bist_active;
    assign snapshot.block_count   = block_count;
    assign snapshot.water_k       = water_k;
    assign snapshot.water_m       = water_m;
    assign snapshot.bits_used     = bits_used;

endmodule
