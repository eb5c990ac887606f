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

    logic [11:0] negated_re;
    logic [11:0] b_re;
    logic [11:0] b_im;
    logic [12:0] sum_re;
    logic [12:0] sum_im;
    logic [12:0] diff_re;
    logic [12:0] diff_im;
    logic [11:0] sum_re_sat;
    logic [11:0] sum_im_sat;
    logic [11:0] diff_re_sat;
    logic [11:0] diff_im_sat;
    logic [11:0] next_re;
    logic [11:0] next_im;

    // Multiply by minus j
    assign negated_re = (in_re == MOST_NEGATIVE) ? MOST_POSITIVE : 12'd0 - in_re;
    assign b_re       = rotate ? in_im      : in_re;
    assign b_im       = rotate ? negated_re : in_im;

    // Sum and difference
    assign sum_re  = {delay_re[11], delay_re} + {b_re[11], b_re};
    assign sum_im  = {delay_im[11], delay_im} + {b_im[11], b_im};
    assign diff_re = {delay_re[11], delay_re} - {b_re[11], b_re};
    assign diff_im = {delay_im[11], delay_im} - {b_im[11], b_im};

    // Saturation to 12 bits
    assign sum_re_sat  = (sum_re[12] == sum_re[11])   ? sum_re[11:0]  : (sum_re[12]  ? MOST_NEGATIVE : MOST_POSITIVE);
    assign sum_im_sat  = (sum_im[12] == sum_im[11])   ? sum_im[11:0]  : (sum_im[12]  ? MOST_NEGATIVE : MOST_POSITIVE);
    assign diff_re_sat = (diff_re[12] == diff_re[11]) ? diff_re[11:0] : (diff_re[12] ? MOST_NEGATIVE : MOST_POSITIVE);
    assign diff_im_sat = (diff_im[12] == diff_im[11]) ? diff_im[11:0] : (diff_im[12] ? MOST_NEGATIVE : MOST_POSITIVE);

    // Delay feedback
    assign feed_re = second_half ? diff_re_sat : in_re;
    assign feed_im = second_half ? diff_im_sat : in_im;

    // Stage register
    assign next_re = second_half ? sum_re_sat : delay_re;
    assign next_im = second_half ? sum_im_sat : delay_im;

    always_ff @(posedge clk) begin
        if (adv) begin
            out_re <= next_re;
            out_im <= next_im;
        end
    end

    // Sum of the parts for the twiddle's shared product, one stage ahead
    if (SUM_OUTPUT) begin : g_sum
        always_ff @(posedge clk) begin
            if (adv) begin
                out_sum <= {next_re[11], next_re} + {next_im[11], next_im};
            end
        end
    end else begin : g_no_sum
        assign out_sum = 13'd0;
    end

endmodule
