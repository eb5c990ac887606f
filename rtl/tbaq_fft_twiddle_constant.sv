// ======================================================================
// tbaq_fft_twiddle_constant.sv
// Twiddle by constant multipliers for the last pair
// ======================================================================

module tbaq_fft_twiddle_constant (
    input  logic        clk,
    input  logic        adv,
    input  logic [3:0]  position,
    input  logic [11:0] in_re,
    input  logic [11:0] in_im,
    output logic [11:0] out_re,
    output logic [11:0] out_im
);

    localparam logic [11:0] MOST_POSITIVE = 12'h7ff;
    localparam logic [11:0] MOST_NEGATIVE = 12'h800;

    // Factor magnitudes, one-hot
    localparam logic [3:0] NONE      = 4'b0000;
    localparam logic [3:0] TIMES_392 = 4'b0001;
    localparam logic [3:0] TIMES_724 = 4'b0010;
    localparam logic [3:0] TIMES_946 = 4'b0100;
    localparam logic [3:0] TIMES_ONE = 4'b1000;

    // ------------------------------------------------------------------
    // Exponent and factor
    // ------------------------------------------------------------------

    // Exponents are 16 n (k1 + 2 k2), which takes the seven values below
    logic [7:0] exponent_next;
    logic [7:0] exponent_q;
    logic [3:0] real_magnitude;
    logic [3:0] imag_magnitude;
    logic       real_negative;
    logic       imag_negative;
    logic [3:0] real_magnitude_q;
    logic [3:0] imag_magnitude_q;
    logic       real_negative_q;
    logic       imag_negative_q;

    assign exponent_next = {(position[3] ? {2'b00, position[1:0]} : 4'd0) +
                            (position[2] ? {1'b0, position[1:0], 1'b0} : 4'd0), 4'd0};

    always_comb begin
        case (exponent_q)
            8'd16: begin
                real_magnitude = TIMES_946;
                imag_magnitude = TIMES_392;
                real_negative  = 1'b0;
                imag_negative  = 1'b1;
            end
            8'd32: begin
                real_magnitude = TIMES_724;
                imag_magnitude = TIMES_724;
                real_negative  = 1'b0;
                imag_negative  = 1'b1;
            end
            8'd48: begin
                real_magnitude = TIMES_392;
                imag_magnitude = TIMES_946;
                real_negative  = 1'b0;
                imag_negative  = 1'b1;
            end
            8'd64: begin
                real_magnitude = NONE;
                imag_magnitude = TIMES_ONE;
                real_negative  = 1'b0;
                imag_negative  = 1'b1;
            end
            8'd96: begin
                real_magnitude = TIMES_724;
                imag_magnitude = TIMES_724;
                real_negative  = 1'b1;
                imag_negative  = 1'b1;
            end
            8'd144: begin
                real_magnitude = TIMES_946;
                imag_magnitude = TIMES_392;
                real_negative  = 1'b1;
                imag_negative  = 1'b0;
            end
            default: begin
                real_magnitude = TIMES_ONE;
                imag_magnitude = NONE;
                real_negative  = 1'b0;
                imag_negative  = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (adv) begin
            exponent_q       <= exponent_next;
            real_magnitude_q <= real_magnitude;
            imag_magnitude_q <= imag_magnitude;
            real_negative_q  <= real_negative;
            imag_negative_q  <= imag_negative;
        end
    end

    // ------------------------------------------------------------------
    // Stage A, constant products
    // ------------------------------------------------------------------

    function automatic logic [21:0] select_product(
        input logic [11:0] x,
        input logic [3:0]  magnitude
    );
        logic signed [21:0] wide;
        logic signed [21:0] product;
        wide    = 22'(signed'(x));
        product = '0;
        if (magnitude[0]) product = (wide <<< 9) - (wide <<< 7) + (wide <<< 3);
        if (magnitude[1]) product = (wide <<< 10) - (wide <<< 8) - (wide <<< 5) - (wide <<< 3) - (wide <<< 2);
        if (magnitude[2]) product = (wide <<< 10) - (wide <<< 6) - (wide <<< 4) + (wide <<< 1);
        if (magnitude[3]) product = wide <<< 10;
        return product;
    endfunction

    // re = wr xr - wi xi and im = wi xr + wr xi, each term held as its
    // ones' complement when negative
    logic [21:0] term_q [4];
    logic [3:0]  negate;
    logic [3:0]  negate_q;

    assign negate = {real_negative_q, imag_negative_q, ~imag_negative_q & (imag_magnitude_q != NONE), real_negative_q};

    always_ff @(posedge clk) begin
        if (adv) begin
            term_q[0] <= select_product(in_re, real_magnitude_q) ^ {22{negate[0]}};
            term_q[1] <= select_product(in_im, imag_magnitude_q) ^ {22{negate[1]}};
            term_q[2] <= select_product(in_re, imag_magnitude_q) ^ {22{negate[2]}};
            term_q[3] <= select_product(in_im, real_magnitude_q) ^ {22{negate[3]}};
            negate_q  <= negate;
        end
    end

    // ------------------------------------------------------------------
    // Stage B, sum, round and saturate
    // ------------------------------------------------------------------

    logic [12:0] shifted_re;
    logic [12:0] shifted_im;

    assign shifted_re = 13'((23'(signed'(term_q[0])) + 23'(signed'(term_q[1])) +
                             23'(negate_q[0]) + 23'(negate_q[1]) + 23'd512) >> 10);
    assign shifted_im = 13'((23'(signed'(term_q[2])) + 23'(signed'(term_q[3])) +
                             23'(negate_q[2]) + 23'(negate_q[3]) + 23'd512) >> 10);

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
