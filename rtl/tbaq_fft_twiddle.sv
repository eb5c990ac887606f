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
    logic [11:0] factor_re_q;
    logic [11:0] factor_im_q;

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

    always_ff @(posedge clk) begin
        if (adv) begin
            exponent_q  <= exponent_next;
            factor_re_q <= rom_re;
            factor_im_q <= rom_im;
        end
    end

    // ------------------------------------------------------------------
    // Stage A, partial products
    // ------------------------------------------------------------------

    // Each factor is split into a signed upper and an unsigned lower six bits
    logic signed [11:0] x_re;
    logic signed [11:0] x_im;
    logic signed [5:0]  w_re_high;
    logic signed [5:0]  w_im_high;
    logic signed [6:0]  w_re_low;
    logic signed [6:0]  w_im_low;
    logic signed [17:0] re_re_high_q;
    logic signed [17:0] re_re_low_q;
    logic signed [17:0] im_im_high_q;
    logic signed [17:0] im_im_low_q;
    logic signed [17:0] re_im_high_q;
    logic signed [17:0] re_im_low_q;
    logic signed [17:0] im_re_high_q;
    logic signed [17:0] im_re_low_q;

    assign x_re      = in_re;
    assign x_im      = in_im;
    assign w_re_high = factor_re_q[11:6];
    assign w_im_high = factor_im_q[11:6];
    assign w_re_low  = {1'b0, factor_re_q[5:0]};
    assign w_im_low  = {1'b0, factor_im_q[5:0]};

    always_ff @(posedge clk) begin
        if (adv) begin
            re_re_high_q <= x_re * w_re_high;
            re_re_low_q  <= x_re * w_re_low;
            im_im_high_q <= x_im * w_im_high;
            im_im_low_q  <= x_im * w_im_low;
            re_im_high_q <= x_re * w_im_high;
            re_im_low_q  <= x_re * w_im_low;
            im_re_high_q <= x_im * w_re_high;
            im_re_low_q  <= x_im * w_re_low;
        end
    end

    // ------------------------------------------------------------------
    // Stage B, sum, round and saturate
    // ------------------------------------------------------------------

    logic [18:0]        high_re;
    logic [18:0]        high_im;
    logic [18:0]        low_re;
    logic [18:0]        low_im;
    logic signed [24:0] total_re;
    logic signed [24:0] total_im;
    logic signed [24:0] shifted_re;
    logic signed [24:0] shifted_im;

    assign high_re = {re_re_high_q[17], re_re_high_q} - {im_im_high_q[17], im_im_high_q};
    assign high_im = {re_im_high_q[17], re_im_high_q} + {im_re_high_q[17], im_re_high_q};
    assign low_re  = {re_re_low_q[17], re_re_low_q} - {im_im_low_q[17], im_im_low_q};
    assign low_im  = {re_im_low_q[17], re_im_low_q} + {im_re_low_q[17], im_re_low_q};

    // Round half up at 1/1024
    assign total_re   = {high_re, 6'd0} + {{6{low_re[18]}}, low_re} + 25'sd512;
    assign total_im   = {high_im, 6'd0} + {{6{low_im[18]}}, low_im} + 25'sd512;
    assign shifted_re = total_re >>> 10;
    assign shifted_im = total_im >>> 10;

    always_ff @(posedge clk) begin
        if (adv) begin
            if (shifted_re[24:11] == {14{shifted_re[11]}}) begin
                out_re <= shifted_re[11:0];
            end else begin
                out_re <= shifted_re[24] ? MOST_NEGATIVE : MOST_POSITIVE;
            end
            if (shifted_im[24:11] == {14{shifted_im[11]}}) begin
                out_im <= shifted_im[11:0];
            end else begin
                out_im <= shifted_im[24] ? MOST_NEGATIVE : MOST_POSITIVE;
            end
        end
    end

endmodule
