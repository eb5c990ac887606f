// ======================================================================
// tbaq_sram_2p256x32.sv
// Two-port 256x32 SRAM with BIST path and capture flops
// ======================================================================

module tbaq_sram_2p256x32 (
    input  logic        clk,
    input  logic        bist_sel,

    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_rdata,

    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_rdata,

    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_din
);

    logic        a_men_mux;
    logic        a_wen_mux;
    logic        a_ren_mux;
    logic [7:0]  a_addr_mux;
    logic [31:0] a_din_mux;
    logic [31:0] a_dout;
    logic        b_men_mux;
    logic        b_wen_mux;
    logic        b_ren_mux;
    logic [7:0]  b_addr_mux;
    logic [31:0] b_din_mux;
    logic [31:0] b_dout;

    // BIST select at the logic side
    assign a_men_mux  = bist_sel ? bist_a_men  : a_men;
    assign a_wen_mux  = bist_sel ? bist_a_wen  : a_wen;
    assign a_ren_mux  = bist_sel ? bist_a_ren  : a_ren;
    assign a_addr_mux = bist_sel ? bist_a_addr : a_addr;
    assign a_din_mux  = bist_sel ? bist_a_din  : a_din;
    assign b_men_mux  = bist_sel ? bist_b_men  : b_men;
    assign b_wen_mux  = bist_sel ? bist_b_wen  : b_wen;
    assign b_ren_mux  = bist_sel ? bist_b_ren  : b_ren;
    assign b_addr_mux = bist_sel ? bist_b_addr : b_addr;
    assign b_din_mux  = bist_sel ? bist_b_din  : b_din;

    // The macro's own BIST port is tied off, and DLY is tied high as its datasheet asks
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men_mux),
        .A_WEN       (a_wen_mux),
        .A_REN       (a_ren_mux),
        .A_ADDR      (a_addr_mux),
        .A_DIN       (a_din_mux),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men_mux),
        .B_WEN       (b_wen_mux),
        .B_REN       (b_ren_mux),
        .B_ADDR      (b_addr_mux),
        .B_DIN       (b_din_mux),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Capture flops at the macro pins, loaded every cycle with no enable or mux.
    // The macro holds its output between reads, so a stalled reader sees stable data.
    always_ff @(posedge clk) begin
        a_rdata <= a_dout;
        b_rdata <= b_dout;
    end

endmodule
