// ======================================================================
// tbaq_test.sv
// Test access port and memory BIST unit
// ======================================================================

module tbaq_test (
    // TAP
    input  logic         tck,
    input  logic         rst_tap_n,
    input  logic         rst_tap_core_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    // core clock
    input  logic         clk,
    input  logic         rst_core_n,

    // macro bus
    output logic         bist_active,
    output logic [14:0]  bist_a_men,
    output logic [14:0]  bist_a_wen,
    output logic [14:0]  bist_a_ren,
    output logic [8:0]   bist_a_addr,
    output logic [63:0]  bist_a_din,
    output logic [4:0]   bist_b_men,
    output logic [4:0]   bist_b_wen,
    output logic [4:0]   bist_b_ren,
    output logic [7:0]   bist_b_addr,
    output logic [31:0]  bist_b_din,
    output logic [14:0]  gather_select_a,
    output logic [4:0]   gather_select_b,
    input  logic [207:0] bist_gather
);

    // ------------------------------------------------------------------
    // Nets between the domains
    // ------------------------------------------------------------------

    logic         request_tck;
    logic         request_clk;
    logic [5:0]   command;
    logic         acknowledge_clk;
    logic         done_clk;
    logic [2:0]   flags_tck;
    logic [3:0]   result_macro;
    logic [14:0]  result_pass;
    logic [3:0]   result_flags;
    logic [145:0] result_map_a;
    logic [145:0] result_map_b;

    // ------------------------------------------------------------------
    // TAP on tck
    // ------------------------------------------------------------------

    // command and results cross as held data, qualified by the handshake
    // and by the synchronized done flag
    tbaq_tap u_tap (
        .tck          (tck),
        .rst_n        (rst_tap_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .request      (request_tck),
        .command      (command),
        .acknowledge  (flags_tck[0]),
        .busy         (flags_tck[1]),
        .done         (flags_tck[2]),
        .result_macro (result_macro),
        .result_pass  (result_pass),
        .result_flags (result_flags),
        .result_map_a (result_map_a),
        .result_map_b (result_map_b)
    );

    // ------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------

    tbaq_sync #(
        .WIDTH (1)
    ) u_sync_request (
        .clk   (clk),
        .rst_n (rst_core_n),
        .d     (request_tck),
        .q     (request_clk)
    );

    // The flags are cleared by the TAP reset and, at once, by the core reset
    // (rst_tap_core_n, the core reset synchronized into tck), which clears
    // done and the results in the BIST: a capture then never sees done
    // high while the results are cleared.
    logic rst_flags_n;

    assign rst_flags_n = rst_tap_n && rst_tap_core_n;

    tbaq_sync #(
        .WIDTH (3)
    ) u_sync_flags (
        .clk   (tck),
        .rst_n (rst_flags_n),
        .d     ({done_clk, bist_active, acknowledge_clk}),
        .q     (flags_tck)
    );

    // ------------------------------------------------------------------
    // BIST on clk
    // ------------------------------------------------------------------

    tbaq_mbist u_mbist (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .request         (request_clk),
        .command         (command),
        .acknowledge     (acknowledge_clk),
        .done            (done_clk),
        .bist_active     (bist_active),
        .bist_a_men      (bist_a_men),
        .bist_a_wen      (bist_a_wen),
        .bist_a_ren      (bist_a_ren),
        .bist_a_addr     (bist_a_addr),
        .bist_a_din      (bist_a_din),
        .bist_b_men      (bist_b_men),
        .bist_b_wen      (bist_b_wen),
        .bist_b_ren      (bist_b_ren),
        .bist_b_addr     (bist_b_addr),
        .bist_b_din      (bist_b_din),
        .gather_select_a (gather_select_a),
        .gather_select_b (gather_select_b),
        .bist_gather     (bist_gather),
        .result_macro    (result_macro),
        .result_pass     (result_pass),
        .result_flags    (result_flags),
        .result_map_a    (result_map_a),
        .result_map_b    (result_map_b)
    );

endmodule
