// ======================================================================
// tbaq_mbist_pkg.sv
// Memory BIST step, pass and macro kind codes
// ======================================================================

package tbaq_mbist_pkg;

    // Macro kinds
    localparam logic [1:0] KIND_TWO_PORT = 2'd0;
    localparam logic [1:0] KIND_MAP      = 2'd1;
    localparam logic [1:0] KIND_BUF      = 2'd2;

    // Interconnect steps and March C-
    localparam logic [2:0] STEP_1        = 3'd0;
    localparam logic [2:0] STEP_2A       = 3'd1;
    localparam logic [2:0] STEP_2B       = 3'd2;
    localparam logic [2:0] STEP_3_BASE   = 3'd3;
    localparam logic [2:0] STEP_3A       = 3'd4;
    localparam logic [2:0] STEP_3B       = 3'd5;
    localparam logic [2:0] STEP_MARCH    = 3'd6;

    // Passes of one macro, in run order
    localparam logic [2:0] PASS_SELF_A   = 3'd0;
    localparam logic [2:0] PASS_MARCH_A  = 3'd1;
    localparam logic [2:0] PASS_SELF_B   = 3'd2;
    localparam logic [2:0] PASS_MARCH_B  = 3'd3;
    localparam logic [2:0] PASS_CROSS    = 3'd4;

    // Last macro number
    localparam logic [3:0] LAST_MACRO    = 4'd14;

    function automatic logic [1:0] macro_kind(input logic [3:0] macro);
        if (macro <= 4'd4) begin
            return KIND_TWO_PORT;
        end else if (macro <= 4'd6) begin
            return KIND_MAP;
        end else begin
            return KIND_BUF;
        end
    endfunction

    // Distinct step 3 word for index t, a byte {~t, t} repeated
    function automatic logic [63:0] step3_word(input logic [3:0] t);
        return {8{~t, t}};
    endfunction

endpackage
