// ======================================================================
// tbaq_fft_twiddle.sv
// Twiddle factor lookup and two-stage complex multiplier
// ======================================================================

module tbaq_fft_twiddle #(
    parameter int PAIR = 0
) (
    input  logic        clk,
    input  logic        adv,
    input  logic [7:0]  position,
    input  logic [11:0] in_re,
    input  logic [11:0] in_im,
    input  logic [12:0] in_sum,
    output logic [11:0] out_re,
    output logic [11:0] out_im
);

    localparam int          SHIFT         = 2 * PAIR;
    localparam logic [7:0]  INDEX_MASK    = 8'((64 >> SHIFT) - 1);
    localparam logic [11:0] MOST_POSITIVE = 12'h7ff;
    localparam logic [11:0] MOST_NEGATIVE = 12'h800;

    // ------------------------------------------------------------------
    // Exponent and factor
    // ------------------------------------------------------------------

    logic [7:0]  scaled_index;
    logic [7:0]  exponent_next;
    logic [7:0]  exponent_q;
    logic [11:0] rom_re;
    logic [11:0] rom_im;
    logic [11:0] factor_sum_next;
    logic [11:0] factor_difference_next;
    logic [11:0] factor_re_q;
    logic [11:0] factor_sum_q;
    logic [11:0] factor_difference_q;

    // The exponent is formed one advance ahead of its factor, which lines up
    // with the element entering the input register, to keep the table off
    // the exponent arithmetic path.
    assign scaled_index  = (position & INDEX_MASK) << SHIFT;
    assign exponent_next = (position[7-SHIFT] ? scaled_index : 8'd0) +
                           (position[6-SHIFT] ? {scaled_index[6:0], 1'b0} : 8'd0);

    tbaq_fft_rom u_rom (
        .exponent  (exponent_q),
        .factor_re (rom_re),
        .factor_im (rom_im)
    );

    // Three-multiplication form of the complex product
    assign factor_sum_next        = rom_re + rom_im;
    assign factor_difference_next = rom_im - rom_re;

    always_ff @(posedge clk) begin
        if (adv) begin
            exponent_q          <= exponent_next;
            factor_re_q         <= rom_re;
            factor_sum_q        <= factor_sum_next;
            factor_difference_q <= factor_difference_next;
        end
    end

    // ------------------------------------------------------------------
    // Stage A, products
    // ------------------------------------------------------------------

    // Every result before rounding lies within 2048 * 1448 of zero, so the
    // products are kept modulo 2^23. The rounding half is added to the
    // shared product.
    localparam int          PRODUCT_WIDTH = 23;
    localparam logic [22:0] ROUNDING      = 23'd512;

    logic [22:0] shared_product;
    logic [22:0] re_product;
    logic [22:0] im_product;
    logic [22:0] shared_product_q;
    logic [22:0] re_product_q;
    logic [22:0] im_product_q;

    // wr (xr + xi) + 1/2
    tbaq_fft_multiplier #(
        .DATA_WIDTH    (13),
        .PRODUCT_WIDTH (PRODUCT_WIDTH),
        .ADDEND        (ROUNDING)
    ) u_shared (
        .data    (in_sum),
        .factor  (factor_re_q),
        .product (shared_product)
    );

    // xr (wi - wr)
    tbaq_fft_multiplier #(
        .DATA_WIDTH    (12),
        .PRODUCT_WIDTH (PRODUCT_WIDTH)
    ) u_re (
        .data    (in_re),
        .factor  (factor_difference_q),
        .product (re_product)
    );

    // xi (wr + wi)
    tbaq_fft_multiplier #(
        .DATA_WIDTH    (12),
        .PRODUCT_WIDTH (PRODUCT_WIDTH)
    ) u_im (
        .data    (in_im),
        .factor  (factor_sum_q),
        .product (im_product)
    );

    always_ff @(posedge clk) begin
        if (adv) begin
            shared_product_q <= shared_product;
            re_product_q     <= re_product;
            im_product_q     <= im_product;
        end
    end

    // ------------------------------------------------------------------
    // Stage B, sum, round and saturate
    // ------------------------------------------------------------------

    logic [12:0] shifted_re;
    logic [12:0] shifted_im;

    assign shifted_re = 13'((shared_product_q - im_product_q) >> 10);
    assign shifted_im = 13'((shared_product_q + re_product_q) >> 10);

    always_ff @(posedge clk) begin
        if (adv) begin
            if (shifted_re[12] == shifted_re[11]) begin
                out_re <= shifted_re[11:0];
            end else begin
                out_re <= shifted_re[12] ? MOST_NEGATIVE : MOST_POSITIVE;
            end
            if (shifted_im[12] == shifted_im[11]) begin
                out_im <= shifted_im[11:0];
            end else begin
                out_im <= shifted_im[12] ? MOST_NEGATIVE : MOST_POSITIVE;
            end
        end
    end

endmodule
