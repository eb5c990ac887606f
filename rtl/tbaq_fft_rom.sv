// ======================================================================
// tbaq_fft_rom.sv
// Twiddle factor table, quarter wave with symmetry
// ======================================================================

module tbaq_fft_rom (
    input  logic [7:0]  exponent,
    output logic [11:0] factor_re,
    output logic [11:0] factor_im
);

    logic [1:0]  quadrant;
    logic [6:0]  angle;
    logic [6:0]  complement;
    logic [11:0] cos_angle;
    logic [11:0] cos_complement;

    // Cosine of 2 pi k / 256 in units of 1/1024, rounded half up
    function automatic logic [10:0] cosine(input logic [6:0] k);
        case (k)
            7'd0 : cosine = 11'd1024;
            7'd1 : cosine = 11'd1024;
            7'd2 : cosine = 11'd1023;
            7'd3 : cosine = 11'd1021;
            7'd4 : cosine = 11'd1019;
            7'd5 : cosine = 11'd1016;
            7'd6 : cosine = 11'd1013;
            7'd7 : cosine = 11'd1009;
            7'd8 : cosine = 11'd1004;
            7'd9 : cosine = 11'd999;
            7'd10: cosine = 11'd993;
            7'd11: cosine = 11'd987;
            7'd12: cosine = 11'd980;
            7'd13: cosine = 11'd972;
            7'd14: cosine = 11'd964;
            7'd15: cosine = 11'd955;
            7'd16: cosine = 11'd946;
            7'd17: cosine = 11'd936;
            7'd18: cosine = 11'd926;
            7'd19: cosine = 11'd915;
            7'd20: cosine = 11'd903;
            7'd21: cosine = 11'd891;
            7'd22: cosine = 11'd878;
            7'd23: cosine = 11'd865;
            7'd24: cosine = 11'd851;
            7'd25: cosine = 11'd837;
            7'd26: cosine = 11'd822;
            7'd27: cosine = 11'd807;
            7'd28: cosine = 11'd792;
            7'd29: cosine = 11'd775;
            7'd30: cosine = 11'd759;
            7'd31: cosine = 11'd742;
            7'd32: cosine = 11'd724;
            7'd33: cosine = 11'd706;
            7'd34: cosine = 11'd688;
            7'd35: cosine = 11'd669;
            7'd36: cosine = 11'd650;
            7'd37: cosine = 11'd630;
            7'd38: cosine = 11'd610;
            7'd39: cosine = 11'd590;
            7'd40: cosine = 11'd569;
            7'd41: cosine = 11'd548;
            7'd42: cosine = 11'd526;
            7'd43: cosine = 11'd505;
            7'd44: cosine = 11'd483;
            7'd45: cosine = 11'd460;
            7'd46: cosine = 11'd438;
            7'd47: cosine = 11'd415;
            7'd48: cosine = 11'd392;
            7'd49: cosine = 11'd369;
            7'd50: cosine = 11'd345;
            7'd51: cosine = 11'd321;
            7'd52: cosine = 11'd297;
            7'd53: cosine = 11'd273;
            7'd54: cosine = 11'd249;
            7'd55: cosine = 11'd224;
            7'd56: cosine = 11'd200;
            7'd57: cosine = 11'd175;
            7'd58: cosine = 11'd150;
            7'd59: cosine = 11'd125;
            7'd60: cosine = 11'd100;
            7'd61: cosine = 11'd75;
            7'd62: cosine = 11'd50;
            7'd63: cosine = 11'd25;
            7'd64: cosine = 11'd0;
            default: cosine = 11'd0;
        endcase
    endfunction

    // Quadrant split
    assign quadrant       = exponent[7:6];
    assign angle          = {1'b0, exponent[5:0]};
    assign complement     = 7'd64 - angle;
    assign cos_angle      = {1'b0, cosine(angle)};
    assign cos_complement = {1'b0, cosine(complement)};

    // Real part cos, imaginary part minus sin
    always_comb begin
        case (quadrant)
            2'd0: begin
                factor_re = cos_angle;
                factor_im = 12'd0 - cos_complement;
            end
            2'd1: begin
                factor_re = 12'd0 - cos_complement;
                factor_im = 12'd0 - cos_angle;
            end
            2'd2: begin
                factor_re = 12'd0 - cos_angle;
                factor_im = cos_complement;
            end
            default: begin
                factor_re = cos_complement;
                factor_im = cos_angle;
            end
        endcase
    end

endmodule
