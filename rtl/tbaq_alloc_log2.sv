// ======================================================================
// tbaq_alloc_log2.sv
// Base-2 logarithm in eighths of a 32-bit sum
// ======================================================================

module tbaq_alloc_log2 (
    input  logic [31:0] value,
    output logic [7:0]  level
);

    // Normalization by halving shifts, keeping only the bits still needed
    logic [4:0]  zeros;
    logic [18:0] shifted_16;
    logic [10:0] shifted_8;
    logic [6:0]  shifted_4;
    logic [4:0]  shifted_2;
    logic [3:0]  shifted_1;

    assign zeros[4]   = value[31:16] == 16'd0;
    assign shifted_16 = zeros[4] ? {value[15:0], 3'd0} : value[31:13];

    assign zeros[3]   = shifted_16[18:11] == 8'd0;
    assign shifted_8  = zeros[3] ? shifted_16[10:0] : shifted_16[18:8];

    assign zeros[2]   = shifted_8[10:7] == 4'd0;
    assign shifted_4  = zeros[2] ? shifted_8[6:0] : shifted_8[10:4];

    assign zeros[1]   = shifted_4[6:5] == 2'd0;
    assign shifted_2  = zeros[1] ? shifted_4[4:0] : shifted_4[6:2];

    assign zeros[0]   = !shifted_2[4];
    assign shifted_1  = zeros[0] ? shifted_2[3:0] : shifted_2[4:1];

    // Exponent is 31 less the leading zeros, fraction the three bits below the leading one
    assign level = shifted_1[3] ? {~zeros, shifted_1[2:0]} : 8'd0;

endmodule
