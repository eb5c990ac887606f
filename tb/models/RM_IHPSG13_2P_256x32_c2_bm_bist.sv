// ======================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv
// Two-port 256x32 SRAM model with fault injection
// ======================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    import tbaq_tb_fault_pkg::*;

    logic [31:0] memory [256];
    int          identity;

    // Macro number from the instance path, for fault injection
    initial begin
        identity = register_instance($sformatf("%m"));
    end

    // ------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------

    logic        a_clock;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic [31:0] a_read;

    // BIST_EN selects the macro's own BIST pins
    assign a_clock = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign a_men   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign a_wen   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign a_ren   = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign a_addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_din   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign a_bm    = A_BIST_EN ? A_BIST_BM   : A_BM;

    // A write with the read enable also high returns the written word
    always @(posedge a_clock) begin : access_a
        logic [72:0]  pins;
        logic [7:0]   address;
        logic [31:0]  data;
        logic [31:0]  word;
        logic [63:0]  seen;

        pins    = apply_input(identity, PORT_A, {1'd0, a_addr}, {32'd0, a_din});
        address = pins[71:64];
        data    = pins[31:0];

        if (a_men && a_wen) begin
            word = (memory[address] & ~a_bm) | (data & a_bm);
            memory[address] <= word;
            if (a_ren) begin
                seen = apply(identity, PORT_A, LINES_DOUT, {32'd0, word});
                a_read <= seen[31:0];
            end
        end
        else if (a_men && a_ren) begin
            seen = apply(identity, PORT_A, LINES_DOUT, {32'd0, memory[address]});
            a_read <= seen[31:0];
        end
    end

    assign A_DOUT = a_read;

    // ------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------

    logic        b_clock;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;
    logic [31:0] b_read;

    // BIST_EN selects the macro's own BIST pins
    assign b_clock = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    assign b_men   = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    assign b_wen   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    assign b_ren   = B_BIST_EN ? B_BIST_REN  : B_REN;
    assign b_addr  = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_din   = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    assign b_bm    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // A write with the read enable also high returns the written word
    always @(posedge b_clock) begin : access_b
        logic [72:0]  pins;
        logic [7:0]   address;
        logic [31:0]  data;
        logic [31:0]  word;
        logic [63:0]  seen;

        pins    = apply_input(identity, PORT_B, {1'd0, b_addr}, {32'd0, b_din});
        address = pins[71:64];
        data    = pins[31:0];

        if (b_men && b_wen) begin
            word = (memory[address] & ~b_bm) | (data & b_bm);
            memory[address] <= word;
            if (b_ren) begin
                seen = apply(identity, PORT_B, LINES_DOUT, {32'd0, word});
                b_read <= seen[31:0];
            end
        end
        else if (b_men && b_ren) begin
            seen = apply(identity, PORT_B, LINES_DOUT, {32'd0, memory[address]});
            b_read <= seen[31:0];
        end
    end

    assign B_DOUT = b_read;

endmodule
