// ======================================================================
// tbaq_sram_1p512x64.sv
// Single-port 512x64 SRAM with BIST path and capture flops
// ======================================================================

module tbaq_sram_1p512x64 (
    input  logic        clk,
    input  logic        bist_sel,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] rdata,

    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_din
);

    logic        men_mux;
    logic        wen_mux;
    logic        ren_mux;
    logic [8:0]  addr_mux;
    logic [63:0] din_mux;
    logic [63:0] dout;

    // BIST select at the logic side
    assign men_mux  = bist_sel ? bist_men  : men;
    assign wen_mux  = bist_sel ? bist_wen  : wen;
    assign ren_mux  = bist_sel ? bist_ren  : ren;
    assign addr_mux = bist_sel ? bist_addr : addr;
    assign din_mux  = bist_sel ? bist_din  : din;

    // The macro's own BIST port is tied off, and DLY is tied high as its datasheet asks
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_mux),
        .A_WEN       (wen_mux),
        .A_REN       (ren_mux),
        .A_ADDR      (addr_mux),
        .A_DIN       (din_mux),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Capture flops at the macro pins, loaded every cycle with no enable or mux.
    // The macro holds its output between reads, so a stalled reader sees stable data.
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

endmodule
