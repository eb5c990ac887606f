// ======================================================================
// tbaq_fft_delay.sv
// Register delay line for the short feedback delays
// ======================================================================

module tbaq_fft_delay #(
    parameter int DEPTH = 16
) (
    input  logic        clk,
    input  logic        adv,
    input  logic [11:0] feed_re,
    input  logic [11:0] feed_im,
    output logic [11:0] delay_re,
    output logic [11:0] delay_im
);

    logic [23:0] tap_q [DEPTH];

    // Shift on every advance
    always_ff @(posedge clk) begin
        if (adv) begin
            tap_q[0] <= {feed_re, feed_im};
            for (int i = 1; i < DEPTH; i++) begin
                tap_q[i] <= tap_q[i-1];
            end
        end
    end

    assign delay_re = tap_q[DEPTH-1][23:12];
    assign delay_im = tap_q[DEPTH-1][11:0];

endmodule
