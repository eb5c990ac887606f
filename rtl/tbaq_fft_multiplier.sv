// ======================================================================
// tbaq_fft_multiplier.sv
// Radix-4 Booth multiplier by a 12-bit factor
// ======================================================================

module tbaq_fft_multiplier #(
    parameter int                       DATA_WIDTH    = 12,
    parameter int                       PRODUCT_WIDTH = 23,
    parameter logic [PRODUCT_WIDTH-1:0] ADDEND        = '0
) (
    input  logic [DATA_WIDTH-1:0]    data,
    input  logic [11:0]              factor,
    output logic [PRODUCT_WIDTH-1:0] product
);

    localparam int DIGITS    = 6;
    localparam int ROW_WIDTH = DATA_WIDTH + 1;

    // Each row is kept as an unsigned vector with its sign bit inverted,
    // which adds 2^(ROW_WIDTH-1) at the row's weight. The constant takes
    // these back off, so that no row needs a sign extension.
    function automatic logic [PRODUCT_WIDTH-1:0] row_correction();
        logic [PRODUCT_WIDTH-1:0] total;
        total = ADDEND;
        for (int j = 0; j < DIGITS; j++) begin
            total = total - (PRODUCT_WIDTH'(1) << (2 * j + ROW_WIDTH - 1));
        end
        return total;
    endfunction

    localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = row_correction();

    // ------------------------------------------------------------------
    // Digit recoding
    // ------------------------------------------------------------------

    logic [12:0]           padded;
    logic [DIGITS-1:0]     negative;
    logic [DIGITS-1:0]     one;
    logic [DIGITS-1:0]     two;

    assign padded = {factor, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        assign negative[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);
        assign one[j]      = padded[2*j+1] ^ padded[2*j];
        assign two[j]      = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) |
                             (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
    end

    // ------------------------------------------------------------------
    // Partial product rows
    // ------------------------------------------------------------------

    logic [ROW_WIDTH-1:0]     data_single;
    logic [ROW_WIDTH-1:0]     data_double;
    logic [ROW_WIDTH-1:0]     row      [DIGITS];
    logic [PRODUCT_WIDTH-1:0] operand  [DIGITS];
    logic [PRODUCT_WIDTH-1:0] last_negative;

    assign data_single = {data[DATA_WIDTH-1], data};
    assign data_double = {data, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_row
        logic [ROW_WIDTH-1:0] magnitude;
        logic [ROW_WIDTH-1:0] signed_row;

        assign magnitude  = (one[j] ? data_single : '0) | (two[j] ? data_double : '0);
        assign signed_row = magnitude ^ {ROW_WIDTH{negative[j]}};
        assign row[j]     = {~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]};

        // The increment of the row below sits in the two free bits under this row
        if (j == 0) begin : g_first
            assign operand[j] = PRODUCT_WIDTH'(row[j]);
        end else begin : g_next
            assign operand[j] = PRODUCT_WIDTH'({row[j], 1'b0, negative[j-1]}) << (2 * j - 2);
        end
    end

    assign last_negative = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);

    // ------------------------------------------------------------------
    // Carry-save tree and final adder
    // ------------------------------------------------------------------

    function automatic logic [PRODUCT_WIDTH-1:0] sum_bits(
        input logic [PRODUCT_WIDTH-1:0] a,
        input logic [PRODUCT_WIDTH-1:0] b,
        input logic [PRODUCT_WIDTH-1:0] c
    );
        return a ^ b ^ c;
    endfunction

    function automatic logic [PRODUCT_WIDTH-1:0] carry_bits(
        input logic [PRODUCT_WIDTH-1:0] a,
        input logic [PRODUCT_WIDTH-1:0] b,
        input logic [PRODUCT_WIDTH-1:0] c
    );
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [PRODUCT_WIDTH-1:0] level_1 [4];
    logic [PRODUCT_WIDTH-1:0] level_2 [4];
    logic [PRODUCT_WIDTH-1:0] level_3 [3];
    logic [PRODUCT_WIDTH-1:0] level_4 [2];

    // rows
    assign level_1[0] = sum_bits  (operand[0], operand[1], operand[2]);
    assign level_1[1] = carry_bits(operand[0], operand[1], operand[2]);
    assign level_1[2] = sum_bits  (operand[3], operand[4], operand[5]);
    assign level_1[3] = carry_bits(operand[3], operand[4], operand[5]);

    // increment and constant join
    assign level_2[0] = sum_bits  (level_1[0], level_1[1], level_1[2]);
    assign level_2[1] = carry_bits(level_1[0], level_1[1], level_1[2]);
    assign level_2[2] = sum_bits  (level_1[3], last_negative, CORRECTION);
    assign level_2[3] = carry_bits(level_1[3], last_negative, CORRECTION);

    assign level_3[0] = sum_bits  (level_2[0], level_2[1], level_2[2]);
    assign level_3[1] = carry_bits(level_2[0], level_2[1], level_2[2]);
    assign level_3[2] = level_2[3];

    assign level_4[0] = sum_bits  (level_3[0], level_3[1], level_3[2]);
    assign level_4[1] = carry_bits(level_3[0], level_3[1], level_3[2]);

    assign product = level_4[0] + level_4[1];

endmodule
