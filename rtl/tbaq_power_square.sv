// ======================================================================
// tbaq_power_square.sv
// Two-stage square of a 12-bit signed value
// ======================================================================

module tbaq_power_square (
    input  logic        clk,
    input  logic [11:0] value,
    output logic [22:0] square
);

    // Operand halves, value = high * 64 + low
    logic signed [5:0]  high;
    logic signed [6:0]  low;
    logic        [5:0]  low_magnitude;

    assign high          = value[11:6];
    assign low           = {1'b0, value[5:0]};
    assign low_magnitude = value[5:0];

    // Partial products
    logic signed [10:0] high_high_product;
    logic signed [12:0] high_low_product;
    logic        [11:0] low_low_product;

    assign high_high_product = high * high;
    assign high_low_product  = high * low;
    assign low_low_product   = low_magnitude * low_magnitude;

    logic [10:0] high_high;
    logic [12:0] high_low;
    logic [11:0] low_low;

    always_ff @(posedge clk) begin
        high_high <= high_high_product;
        high_low  <= high_low_product;
        low_low   <= low_low_product;
    end

    // Weighted sum, modulo 2^23 because the square is below 2^23
    logic [22:0] total;

    assign total = {high_high, 12'd0} + {{3{high_low[12]}}, high_low, 7'd0} + {11'd0, low_low};

    always_ff @(posedge clk) begin
        square <= total;
    end

endmodule
