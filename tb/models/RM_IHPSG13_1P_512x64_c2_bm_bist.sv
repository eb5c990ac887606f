// ======================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv
// Single-port 512x64 SRAM model with fault injection
// ======================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    import tbaq_tb_fault_pkg::*;

    logic [63:0] memory [512];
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
    logic [8:0]  a_addr;
    logic [63:0] a_din;
    logic [63:0] a_bm;
    logic [63:0] a_read;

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
        logic [8:0]   address;
        logic [63:0]  data;
        logic [63:0]  word;
        logic [63:0]  seen;

        pins    = apply_input(identity, PORT_A, {a_addr}, {a_din});
        address = pins[72:64];
        data    = pins[63:0];

        if (a_men && a_wen) begin
            word = (memory[address] & ~a_bm) | (data & a_bm);
            memory[address] <= word;
            if (a_ren) begin
                seen = apply(identity, PORT_A, LINES_DOUT, {word});
                a_read <= seen[63:0];
            end
        end
        else if (a_men && a_ren) begin
            seen = apply(identity, PORT_A, LINES_DOUT, {memory[address]});
            a_read <= seen[63:0];
        end
    end

    assign A_DOUT = a_read;

endmodule
