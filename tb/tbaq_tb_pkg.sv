// ======================================================================
// tbaq_tb_pkg.sv
// Testbench constants, register map and TAP codes
// ======================================================================

package tbaq_tb_pkg;

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CONTROL     = 12'h004;
    localparam logic [11:0] REG_BUDGET      = 12'h008;
    localparam logic [11:0] REG_LINE_LENGTH = 12'h00C;
    localparam logic [11:0] REG_STATUS      = 12'h010;
    localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
    localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
    localparam logic [11:0] REG_BLOCK_COUNT = 12'h01C;
    localparam logic [11:0] REG_WATER_LEVEL = 12'h020;
    localparam logic [11:0] REG_BITS_USED   = 12'h024;

    localparam logic [31:0] ID_VALUE        = 32'h7BAA0100;
    localparam int          BUDGET_MAX      = 65536;
    localparam int          BUDGET_RESET    = 65536;
    localparam int          LINE_RESET      = 256;

    // CONTROL bits
    localparam logic [31:0] CONTROL_ENABLE  = 32'h1;
    localparam logic [31:0] CONTROL_FLUSH   = 32'h2;
    localparam logic [31:0] CONTROL_CLEAR   = 32'h4;

    // Interrupt bits
    localparam logic [31:0] IRQ_BLOCK_DONE    = 32'h1;
    localparam logic [31:0] IRQ_FRAMING_ERROR = 32'h2;
    localparam logic [31:0] IRQ_FLUSH_DONE    = 32'h4;

    // ------------------------------------------------------------------
    // AHB-Lite encodings
    // ------------------------------------------------------------------

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_BUSY   = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    localparam logic [2:0] HSIZE_BYTE    = 3'd0;
    localparam logic [2:0] HSIZE_HALF    = 3'd1;
    localparam logic [2:0] HSIZE_WORD    = 3'd2;
    localparam logic [2:0] HSIZE_DOUBLE  = 3'd3;

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [2:0]  size;
        logic [1:0]  trans;
        logic [31:0] write_data;
        logic [31:0] read_data;
        bit          error;
        int          wait_cycles;
    } ahb_transfer_t;

    // ------------------------------------------------------------------
    // Stimulus operations
    // ------------------------------------------------------------------

    localparam logic [3:0] OP_SAMPLE      = 4'h0;
    localparam logic [3:0] OP_FLUSH       = 4'h1;
    localparam logic [3:0] OP_BUDGET      = 4'h2;
    localparam logic [3:0] OP_LINE_LENGTH = 4'h3;
    localparam logic [3:0] OP_IDLE        = 4'h4;
    localparam logic [3:0] OP_END         = 4'hF;

    // Output stream
    localparam logic [15:0] SYNC_WORD   = 16'hB10C;
    localparam int          BLOCK_LEN   = 4096;
    localparam int          HEADER_LEN  = 4;

    // Header words of one block, word 0 in bits 31:0
    typedef logic [3:0][31:0] header_t;

    // ------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------

    localparam logic [3:0]  IR_IDCODE       = 4'b0010;
    localparam logic [3:0]  IR_MBIST_CMD    = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_BYPASS       = 4'b1111;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0001;

    localparam logic [31:0] IDCODE_VALUE    = 32'h17BAA001;
    localparam int          CMD_LENGTH      = 7;
    localparam int          STATUS_LENGTH   = 324;

    // Line map sections of MBIST_STATUS
    localparam int MAP_A_BASE   = 32;
    localparam int MAP_B_BASE   = 178;
    localparam int MAP_FIELDS   = 73;

    // Line map field codes
    localparam logic [1:0] LINE_OK      = 2'b00;
    localparam logic [1:0] LINE_STUCK   = 2'b01;
    localparam logic [1:0] LINE_STUCK_0 = 2'b01;
    localparam logic [1:0] LINE_STUCK_1 = 2'b10;
    localparam logic [1:0] LINE_SHORTED = 2'b11;

    localparam int MACRO_COUNT = 15;

    localparam string MACRO_LABELS [MACRO_COUNT] = '{
        "FFT_D128", "FFT_D64", "FFT_D32",
        "POWER_0",  "POWER_1",
        "MAP_0",    "MAP_1",
        "BUF_0", "BUF_1", "BUF_2", "BUF_3", "BUF_4", "BUF_5", "BUF_6", "BUF_7"
    };

    function automatic bit macro_two_port(int macro);
        return macro <= 4;
    endfunction

    // Name of line map field of a macro
    function automatic string field_name(int macro, int field);
        if (macro_two_port(macro)) begin
            if (field < 8)
                return $sformatf("ADDR[%0d]", field);
            if (field == 8)
                return "(none)";
            if (field < 41)
                return $sformatf("DIN[%0d]", field - 9);
            return $sformatf("DOUT[%0d]", field - 41);
        end
        if (field < 9)
            return $sformatf("ADDR[%0d]", field);
        return $sformatf("DATA[%0d]", field - 9);
    endfunction

    function automatic string code_name(int field, logic [1:0] code);
        case (code)
            LINE_OK:      return "ok";
            2'b01:        return field < 9 ? "stuck" : "stuck-at-0";
            LINE_STUCK_1: return "stuck-at-1";
            default:      return "shorted";
        endcase
    endfunction

endpackage
