// ======================================================================
// tbaq_ahb_pkg.sv
// Register map and handshake payloads of the control unit
// ======================================================================

package tbaq_ahb_pkg;

    // Word addresses, haddr[11:2]
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_CONTROL     = 10'h001;
    localparam logic [9:0] ADDR_BUDGET      = 10'h002;
    localparam logic [9:0] ADDR_LINE_LENGTH = 10'h003;
    localparam logic [9:0] ADDR_STATUS      = 10'h004;
    localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h005;
    localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h006;
    localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h007;
    localparam logic [9:0] ADDR_WATER_LEVEL = 10'h008;
    localparam logic [9:0] ADDR_BITS_USED   = 10'h009;

    // Fixed values
    localparam logic [31:0] ID_VALUE          = 32'h7BAA_0100;
    localparam logic [16:0] BUDGET_MAX        = 17'd65536;
    localparam logic [15:0] LINE_LENGTH_RESET = 16'd256;

    // Configuration copy, fabric to core
    typedef struct packed {
        logic        enable;
        logic        flush;
        logic [16:0] budget;
        logic [15:0] line_length;
    } config_t;

    // Status snapshot, core to fabric
    typedef struct packed {
        logic        block_done;
        logic        framing_error;
        logic        flush_done;
        logic        enable;
        logic        configured;
        logic [16:0] budget;
        logic [15:0] line_length;
        logic        flushing;
        logic        busy;
        logic        bist_active;
        logic [31:0] block_count;
        logic [8:0]  water_k;
        logic [7:0]  water_m;
        logic [16:0] bits_used;
    } status_t;

    // Snapshot of a core that holds no configuration copy
    localparam status_t STATUS_RESET = {
        3'b000,
        1'b0,
        1'b0,
        BUDGET_MAX,
        LINE_LENGTH_RESET,
        3'b000,
        32'd0,
        9'd0,
        8'd0,
        17'd0
    };

endpackage
