// ======================================================================
// tbaq_quant.sv
// Scale multiply and Lloyd-Max search for I and Q
// ======================================================================

module tbaq_quant
    import tbaq_lm_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Coefficients with their map entries
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [11:0] in_re,
    input  logic [11:0] in_im,
    input  logic [15:0] in_map,
    // Only the segment number of the index is used
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0] in_index,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        in_first,
    input  logic        in_last,

    // Codes to the packer
    output logic        out_valid,
    input  logic        out_ready,
    output logic [7:0]  out_code_i,
    output logic [7:0]  out_code_q,
    output logic [3:0]  out_bits,
    output logic [15:0] out_map,
    output logic        out_seg0,
    output logic        out_first,
    output logic        out_last
);

    // Stage 1 magnitude, 2 and 3 multiply, 4 shift, 5 to 11 search
    localparam int STAGES        = 11;
    localparam int SEARCH_FIRST  = 5;
    localparam int SEARCH_LEVELS = 7;

    localparam logic [12:0] SCALED_MAX = 13'd4095;

    // ------------------------------------------------------------------
    // Stall and side information
    // ------------------------------------------------------------------

    // One enable holds every stage while the packer refuses the output
    logic advance;

    logic        stage_valid [1:STAGES];
    logic [15:0] stage_map   [1:STAGES];
    logic [1:0]  stage_sign  [1:STAGES];
    logic        stage_seg0  [1:STAGES];
    logic        stage_first [1:STAGES];
    logic        stage_last  [1:STAGES];

    assign advance  = out_ready | ~stage_valid[STAGES];
    assign in_ready = advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= STAGES; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else if (clear) begin
            for (int s = 1; s <= STAGES; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else begin
            if (advance) begin
                stage_valid[1] <= in_valid;
                for (int s = 2; s <= STAGES; s++) begin
                    stage_valid[s] <= stage_valid[s-1];
                end
            end

            // Bit counts above 8 are never written to a map
            assert (!(in_valid && in_map[15:12] > 4'd8));
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_map[1]   <= in_map;
            stage_sign[1]  <= {in_re[11], in_im[11]};
            stage_seg0[1]  <= (in_index[11:8] == 4'd0);
            stage_first[1] <= in_first;
            stage_last[1]  <= in_last;
            for (int s = 2; s <= STAGES; s++) begin
                stage_map[s]   <= stage_map[s-1];
                stage_sign[s]  <= stage_sign[s-1];
                stage_seg0[s]  <= stage_seg0[s-1];
                stage_first[s] <= stage_first[s-1];
                stage_last[s]  <= stage_last[s-1];
            end
        end
    end

    // ------------------------------------------------------------------
    // Magnitude
    // ------------------------------------------------------------------

    // Component 1 is I and component 0 is Q, as in the sign pair
    logic [11:0] component [2];
    logic [11:0] magnitude [2];

    assign component[1] = in_re;
    assign component[0] = in_im;

    // -2048 gives 2048, which still fits 12 unsigned bits
    always_ff @(posedge clk) begin
        if (advance) begin
            for (int c = 0; c < 2; c++) begin
                magnitude[c] <= component[c][11] ? 12'(-component[c]) : component[c];
            end
        end
    end

    // ------------------------------------------------------------------
    // Scale multiply
    // ------------------------------------------------------------------

    // (256 + mant) is split as (16 + mant[7:4]) * 16 + mant[3:0]
    logic [16:0] product_high [2];
    logic [15:0] product_low  [2];
    logic [19:0] product      [2];

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int c = 0; c < 2; c++) begin
                product_high[c] <= 17'(magnitude[c] * {1'b1, stage_map[1][7:4]});
                product_low[c]  <= 16'(magnitude[c] * stage_map[1][3:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int c = 0; c < 2; c++) begin
                product[c] <= 20'({product_high[c], 4'd0} + {5'd0, product_low[c]});
            end
        end
    end

    // ------------------------------------------------------------------
    // Exponent shift and saturation
    // ------------------------------------------------------------------

    // The exponent field is E + 13, so u = (product << field) >> 13
    logic [34:0] shifted [2];
    logic [11:0] scaled  [2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            shifted[c] = {15'd0, product[c]} << stage_map[3][11:8];
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int c = 0; c < 2; c++) begin
                scaled[c] <= (shifted[c][34:25] != 10'd0) ? SCALED_MAX[11:0] : shifted[c][24:13];
            end
        end
    end

    // ------------------------------------------------------------------
    // Threshold search
    // ------------------------------------------------------------------

    // Level n decides magnitude bit 6-n. Rows past the last threshold hold 4096,
    // so a short row stops the search at its own top index.
    logic [11:0] search_value [SEARCH_LEVELS][2];
    logic [6:0]  search_index [SEARCH_LEVELS+1][2];

    function automatic logic [12:0] threshold(input logic [3:0] bits, input logic [6:0] position);
        logic [2:0] row;
        row = 3'(bits - 4'd1);
        return lm_threshold(row, position);
    endfunction

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            search_value[0][c] = scaled[c];
            search_index[0][c] = 7'd0;
        end
    end

    for (genvar level = 0; level < SEARCH_LEVELS; level++) begin : g_level
        localparam int STAGE = SEARCH_FIRST + level - 1;
        localparam logic [6:0] STEP = 7'(1 << (SEARCH_LEVELS - 1 - level));

        logic [6:0] candidate [2];
        logic [1:0] reached;

        always_comb begin
            for (int c = 0; c < 2; c++) begin
                candidate[c] = search_index[level][c] | STEP;
                reached[c]   = (threshold(stage_map[STAGE][15:12], candidate[c]) <= {1'b0, search_value[level][c]});
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                for (int c = 0; c < 2; c++) begin
                    search_index[level+1][c] <= reached[c] ? candidate[c] : search_index[level][c];
                end
            end
        end

        if (level < SEARCH_LEVELS - 1) begin : g_carry
            always_ff @(posedge clk) begin
                if (advance) begin
                    for (int c = 0; c < 2; c++) begin
                        search_value[level+1][c] <= search_value[level][c];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------

    // Sign above b-1 magnitude bits, right-aligned, and no code for b = 0
    logic [3:0] out_bit_count;
    logic [7:0] code [2];

    assign out_bit_count = stage_map[STAGES][15:12];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            if (out_bit_count == 4'd0) begin
                code[c] = 8'd0;
            end else begin
                code[c] = {1'b0, search_index[SEARCH_LEVELS][c]} | (8'(stage_sign[STAGES][c]) << (out_bit_count - 4'd1));
            end
        end
    end

    assign out_valid  = stage_valid[STAGES];
    assign out_code_i = code[1];
    assign out_code_q = code[0];
    assign out_bits   = out_bit_count;
    assign out_map    = stage_map[STAGES];
    assign out_seg0   = stage_seg0[STAGES];
    assign out_first  = stage_first[STAGES];
    assign out_last   = stage_last[STAGES];

endmodule
