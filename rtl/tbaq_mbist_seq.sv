// ======================================================================
// tbaq_mbist_seq.sv
// Operation sequence for one macro
// ======================================================================

module tbaq_mbist_seq
    import tbaq_mbist_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [1:0]  kind,

    output logic        op_valid,
    output logic        op_write,
    output logic        op_port_b,
    output logic        op_cross,
    output logic [8:0]  op_addr,
    output logic [63:0] op_data,
    output logic [2:0]  op_step,
    output logic [6:0]  op_index,
    output logic        op_value,
    output logic [2:0]  op_pass,
    output logic        op_pass_end,
    output logic        op_last
);

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    logic       active;
    logic [2:0] pass;
    logic [2:0] step;
    logic [6:0] index;
    logic [2:0] element;
    logic [8:0] word;
    logic       second;

    // ------------------------------------------------------------------
    // Sizes of the macro kind
    // ------------------------------------------------------------------

    logic [6:0] addr_last2;
    logic [6:0] addr_last;
    logic [6:0] data_last2;
    logic [8:0] word_last;

    assign addr_last  = (kind == KIND_BUF) ? 7'd8 : 7'd7;
    assign addr_last2 = (kind == KIND_BUF) ? 7'd17 : 7'd15;
    assign word_last  = (kind == KIND_BUF) ? 9'd511 : 9'd255;

    always_comb begin
        case (kind)
            KIND_TWO_PORT: data_last2 = 7'd63;
            KIND_MAP:      data_last2 = 7'd31;
            default:       data_last2 = 7'd127;
        endcase
    end

    // ------------------------------------------------------------------
    // Interconnect step ends
    // ------------------------------------------------------------------

    logic       march;
    logic       cross_pass;
    logic [6:0] step_last;
    logic       step_end;
    logic       pass_end;
    logic [2:0] step_next;

    assign march = (pass == PASS_MARCH_A) || (pass == PASS_MARCH_B);
    assign cross_pass = (pass == PASS_CROSS);

    always_comb begin
        case (step)
            STEP_1:      step_last = 7'd5;
            STEP_2A:     step_last = addr_last2;
            STEP_2B:     step_last = data_last2;
            STEP_3_BASE: step_last = 7'd0;
            STEP_3A:     step_last = addr_last2;
            default:     step_last = addr_last;
        endcase
    end

    assign step_end = (index == step_last);
    assign pass_end = step_end && ((step == STEP_3B) || (cross_pass && (step == STEP_2B)));

    // The cross_pass-port pass runs steps 1 and 2b only
    always_comb begin
        case (step)
            STEP_1:      step_next = cross_pass ? STEP_2B : STEP_2A;
            STEP_2A:     step_next = STEP_2B;
            STEP_2B:     step_next = STEP_3_BASE;
            STEP_3_BASE: step_next = STEP_3A;
            default:     step_next = STEP_3B;
        endcase
    end

    // ------------------------------------------------------------------
    // March C- element ends
    // ------------------------------------------------------------------

    logic single;
    logic element_end;
    logic march_end;
    logic march_read;
    logic march_value;
    logic down;

    assign single      = (element == 3'd0) || (element == 3'd5);
    assign element_end = (word == word_last) && (single || second);
    assign march_end   = element_end && (element == 3'd5);
    assign march_read  = (element == 3'd5) || (!single && !second);
    assign down        = (element == 3'd3) || (element == 3'd4);

    // r0 w1 / r1 w0 pairs
    always_comb begin
        if (march_read) begin
            march_value = (element == 3'd2) || (element == 3'd4);
        end else begin
            march_value = (element == 3'd1) || (element == 3'd3);
        end
    end

    // ------------------------------------------------------------------
    // Pass order
    // ------------------------------------------------------------------

    logic       two_port;
    logic [2:0] pass_next;
    logic       last;

    assign two_port = (kind == KIND_TWO_PORT);

    always_comb begin
        case (pass)
            PASS_SELF_A:  pass_next = PASS_MARCH_A;
            PASS_MARCH_A: pass_next = PASS_SELF_B;
            PASS_SELF_B:  pass_next = PASS_MARCH_B;
            default:      pass_next = PASS_CROSS;
        endcase
    end

    assign last = (cross_pass && pass_end) || ((pass == PASS_MARCH_A) && march_end && !two_port);

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active  <= 1'b0;
            pass    <= PASS_SELF_A;
            step    <= STEP_1;
            index   <= 7'd0;
            element <= 3'd0;
            word    <= 9'd0;
            second  <= 1'b0;
        end else if (start) begin
            active  <= 1'b1;
            pass    <= PASS_SELF_A;
            step    <= STEP_1;
            index   <= 7'd0;
            element <= 3'd0;
            word    <= 9'd0;
            second  <= 1'b0;
        end else if (active) begin
            if (last) begin
                active <= 1'b0;
            end

            if (march) begin
                second <= !single && !second;
                if (single || second) begin
                    word <= element_end ? 9'd0 : word + 9'd1;
                end
                if (element_end) begin
                    element <= element + 3'd1;
                end
                if (march_end) begin
                    pass    <= pass_next;
                    step    <= STEP_1;
                    index   <= 7'd0;
                    element <= 3'd0;
                end
            end else begin
                index <= step_end ? 7'd0 : index + 7'd1;
                if (pass_end) begin
                    pass <= pass_next;
                end else if (step_end) begin
                    step <= step_next;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Operation
    // ------------------------------------------------------------------

    logic        pattern_write;
    logic [8:0]  pattern_addr;
    logic [63:0] pattern_data;
    logic [63:0] unused_pattern_expected;

    tbaq_mbist_pattern u_pattern (
        .kind     (kind),
        .step     (step),
        .index    (index),
        .write    (pattern_write),
        .addr     (pattern_addr),
        .data     (pattern_data),
        .expected (unused_pattern_expected)
    );

    assign op_valid    = active;
    assign op_write    = march ? !march_read : pattern_write;
    assign op_port_b   = (pass == PASS_SELF_B) || (pass == PASS_MARCH_B) || (cross_pass && !op_write);
    assign op_cross    = cross_pass;
    assign op_addr     = march ? (down ? (word_last & ~word) : word) : pattern_addr;
    assign op_data     = march ? {64{march_value}} : pattern_data;
    assign op_step     = march ? STEP_MARCH : step;
    assign op_index    = index;
    assign op_value    = march_value;
    assign op_pass     = pass;
    assign op_pass_end = !march && pass_end;
    assign op_last     = last;

endmodule
