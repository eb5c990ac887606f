// ======================================================================
// tbaq_fft_bf2ii.sv
// Saturating butterfly with minus-j rotation
// ======================================================================

module tbaq_fft_bf2ii #(
    parameter bit SUM_OUTPUT = 1'b0
) (
    input  logic        clk,
    input  logic        adv,
    input  logic        second_half,
    input  logic        rotate,
    input  logic [11:0] in_re,
    input  logic [11:0] in_im,
    input  logic [11:0] delay_re,
    input  logic [11:0] delay_im,
    output logic [11:0] feed_re,
    output logic [11:0] feed_im,
    output logic [11:0] out_re,
    output logic [11:0] out_im,
    output logic [12:0] out_sum
);

    localparam logic [11:0] MOST_POSITIVE = 12'h7ff;
    localparam logic [11:0] MOST_NEGATIVE = 12'h800;

    function automatic logic [11:0] saturate(input logic [12:0] value);
        if (value[12] == value[11]) begin
            return value[11:0];
        end
        return value[12] ? MOST_NEGATIVE : MOST_POSITIVE;
    endfunction

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    // In the first half b is zero, so the stage register takes a + 0 = a
    // without a multiplexer. Minus j makes b = (in_im, -in_re), and -in_re is
    // formed as ~in_re plus a carry. The carry is dropped for -2048, which
    // gives the saturated 2047 directly.
    logic        pass;
    logic        turn;
    logic [12:0] a_re;
    logic [12:0] a_im;
    logic [12:0] b_re;
    logic [12:0] b_im;
    logic        b_im_carry;

    assign pass       = second_half && !rotate;
    assign turn       = second_half && rotate;
    assign a_re       = {delay_re[11], delay_re};
    assign a_im       = {delay_im[11], delay_im};
    assign b_re       = ({13{pass}} & {in_re[11], in_re}) | ({13{turn}} & {in_im[11], in_im});
    assign b_im       = ({13{pass}} & {in_im[11], in_im}) | ({13{turn}} & ~{in_re[11], in_re});
    assign b_im_carry = turn && (in_re != MOST_NEGATIVE);

    // ------------------------------------------------------------------
    // Sum and difference
    // ------------------------------------------------------------------

    logic [12:0] sum_re;
    logic [12:0] sum_im;
    logic [12:0] diff_re;
    logic [12:0] diff_im;

    assign sum_re  = a_re + b_re;
    assign sum_im  = a_im + b_im + {12'd0, b_im_carry};
    assign diff_re = a_re + ~b_re + 13'd1;
    assign diff_im = a_im + ~b_im + {12'd0, !b_im_carry};

    // Delay feedback
    assign feed_re = second_half ? saturate(diff_re) : in_re;
    assign feed_im = second_half ? saturate(diff_im) : in_im;

    // Stage register
    always_ff @(posedge clk) begin
        if (adv) begin
            out_re <= saturate(sum_re);
            out_im <= saturate(sum_im);
        end
    end

    // ------------------------------------------------------------------
    // Sum of the parts for the twiddle's shared product
    // ------------------------------------------------------------------

    // The sum of the two saturated parts is built beside the butterfly
    // adders rather than after them. Each case of saturation has its own
    // candidate, formed in carry-save from the operands, and the overflow
    // flags of the butterfly sums select one.
    if (SUM_OUTPUT) begin : g_sum
        localparam logic [12:0] PART_POSITIVE = 13'h07ff;
        localparam logic [12:0] PART_NEGATIVE = 13'h1800;

        function automatic logic [12:0] sum_bits(
            input logic [12:0] x,
            input logic [12:0] y,
            input logic [12:0] z
        );
            return x ^ y ^ z;
        endfunction

        function automatic logic [12:0] carry_bits(
            input logic [12:0] x,
            input logic [12:0] y,
            input logic [12:0] z
        );
            return ((x & y) | (x & z) | (y & z)) << 1;
        endfunction

        logic [12:0] both_sum;
        logic [12:0] both_carry;
        logic [12:0] all_sum;
        logic [12:0] all_carry;
        logic [12:0] im_positive_sum;
        logic [12:0] im_positive_carry;
        logic [12:0] re_positive_sum;
        logic [12:0] re_positive_carry;
        logic [12:0] unsaturated;
        logic [12:0] im_plus_positive;
        logic [12:0] im_plus_negative;
        logic [12:0] re_plus_positive;
        logic [12:0] re_plus_negative;
        logic        overflow_re;
        logic        overflow_im;
        logic [12:0] sum_next;

        // both parts in range
        assign both_sum    = sum_bits  (a_re, b_re, a_im);
        assign both_carry  = carry_bits(a_re, b_re, a_im) | {12'd0, b_im_carry};
        assign all_sum     = sum_bits  (both_sum, both_carry, b_im);
        assign all_carry   = carry_bits(both_sum, both_carry, b_im);
        assign unsaturated = all_sum + all_carry;

        // one part at 2047
        assign im_positive_sum   = sum_bits  (a_im, b_im, PART_POSITIVE);
        assign im_positive_carry = carry_bits(a_im, b_im, PART_POSITIVE) | {12'd0, b_im_carry};
        assign re_positive_sum   = sum_bits  (a_re, b_re, PART_POSITIVE);
        assign re_positive_carry = carry_bits(a_re, b_re, PART_POSITIVE);
        assign im_plus_positive  = im_positive_sum + im_positive_carry;
        assign re_plus_positive  = re_positive_sum + re_positive_carry;

        // one part at -2048, which changes only the top two bits
        assign im_plus_negative = sum_im + PART_NEGATIVE;
        assign re_plus_negative = sum_re + PART_NEGATIVE;

        // selection by the overflow flags
        assign overflow_re = sum_re[12] ^ sum_re[11];
        assign overflow_im = sum_im[12] ^ sum_im[11];

        always_comb begin
            case ({overflow_re, overflow_im})
                2'b00: begin
                    sum_next = unsaturated;
                end
                2'b10: begin
                    sum_next = sum_re[12] ? im_plus_negative : im_plus_positive;
                end
                2'b01: begin
                    sum_next = sum_im[12] ? re_plus_negative : re_plus_positive;
                end
                default: begin
                    case ({sum_re[12], sum_im[12]})
                        2'b00:   sum_next = 13'h0ffe;
                        2'b11:   sum_next = 13'h1000;
                        default: sum_next = 13'h1fff;
                    endcase
                end
            endcase
        end

        always_ff @(posedge clk) begin
            if (adv) begin
                out_sum <= sum_next;
            end
        end
    end else begin : g_no_sum
        assign out_sum = 13'd0;
    end

endmodule
