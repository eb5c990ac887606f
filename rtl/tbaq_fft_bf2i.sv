// ======================================================================
// tbaq_fft_bf2i.sv
// Halving butterfly of a radix-2 squared stage
// ======================================================================

module tbaq_fft_bf2i (
    input  logic        clk,
    input  logic        adv,
    input  logic        second_half,
    input  logic [11:0] in_re,
    input  logic [11:0] in_im,
    input  logic [11:0] delay_re,
    input  logic [11:0] delay_im,
    output logic [11:0] feed_re,
    output logic [11:0] feed_im,
    output logic [11:0] out_re,
    output logic [11:0] out_im
);

    logic [11:0] sum_re;
    logic [11:0] sum_im;
    logic [11:0] diff_re;
    logic [11:0] diff_im;

    // Halved sum and difference
    // (a + b + 1) >> 1 is formed from the halves of a and b and a carry-in from
    // their low bits, so that no bit below the binary point is carried along.
    assign sum_re  = {delay_re[11], delay_re[11:1]} + {in_re[11], in_re[11:1]} + {11'd0, delay_re[0] | in_re[0]};
    assign sum_im  = {delay_im[11], delay_im[11:1]} + {in_im[11], in_im[11:1]} + {11'd0, delay_im[0] | in_im[0]};
    assign diff_re = {delay_re[11], delay_re[11:1]} - {in_re[11], in_re[11:1]} + {11'd0, delay_re[0] & ~in_re[0]};
    assign diff_im = {delay_im[11], delay_im[11:1]} - {in_im[11], in_im[11:1]} + {11'd0, delay_im[0] & ~in_im[0]};

    // Delay feedback
    assign feed_re = second_half ? diff_re : in_re;
    assign feed_im = second_half ? diff_im : in_im;

    // Stage register
    always_ff @(posedge clk) begin
        if (adv) begin
            out_re <= second_half ? sum_re : delay_re;
            out_im <= second_half ? sum_im : delay_im;
        end
    end

endmodule
