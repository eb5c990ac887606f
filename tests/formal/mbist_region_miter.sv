// ======================================================================
// mbist_region_miter.sv
// Formal harness: a fault in one region's BIST read-data register is
// never charged to a macro of another region (design review R24)
// ======================================================================
//
// Two copies of the compare logic see the same inputs, except that the
// read-data words of every region other than the one that holds the macro
// under test may differ in any bit and in any cycle: that models a stuck or
// shorted bit, or any other fault, in those regions' registers. Every
// output of the two copies must then be equal in every cycle after the
// first reset. The regions and their words are those of the BIST document
// (Section 8.1) and of the 208-bit gather bus of rtl/tbaq.sv:
//
//   region 0  FFT row          macros 0 to 2    bits  31:0
//   region 1  power macros     macros 3 and 4   bits  63:32
//   region 2  maps             macros 5 and 6   bits  79:64
//   region 3  buffer half 0    macros 7 to 10   bits 143:80
//   region 4  buffer half 1    macros 11 to 14  bits 207:144
//
// The macro under test is held for the whole trace, as the BIST holds it
// while a macro's reads are in flight; a run over all macros changes it
// only after the read pipeline has drained.

module mbist_region_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         clear,
    input logic [1:0]   kind,
    input logic [3:0]   macro,
    input logic         read_valid,
    input logic         read_port_b,
    input logic [2:0]   read_step,
    input logic [6:0]   read_index,
    input logic         read_value,
    input logic [2:0]   read_pass,
    input logic         read_pass_end,
    input logic [207:0] gather_a,
    input logic [207:0] gather_b
);

    // ------------------------------------------------------------------
    // Bits of the region that holds the macro under test
    // ------------------------------------------------------------------

    logic [207:0] own_bits;

    always_comb begin
        own_bits = '0;
        if (macro <= 4'd2) begin
            own_bits[31:0] = '1;
        end else if (macro <= 4'd4) begin
            own_bits[63:32] = '1;
        end else if (macro <= 4'd6) begin
            own_bits[79:64] = '1;
        end else if (macro <= 4'd10) begin
            own_bits[143:80] = '1;
        end else begin
            own_bits[207:144] = '1;
        end
    end

    // ------------------------------------------------------------------
    // The two copies
    // ------------------------------------------------------------------

    logic [14:0]  select_a_a;
    logic [4:0]   select_b_a;
    logic         macro_error_a;
    logic         march_error_a_a;
    logic         march_error_b_a;
    logic         cross_error_a;
    logic [145:0] map_a_a;
    logic [145:0] map_b_a;

    logic [14:0]  select_a_b;
    logic [4:0]   select_b_b;
    logic         macro_error_b;
    logic         march_error_a_b;
    logic         march_error_b_b;
    logic         cross_error_b;
    logic [145:0] map_a_b;
    logic [145:0] map_b_b;

    tbaq_mbist_diag u_copy_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .kind            (kind),
        .macro           (macro),
        .read_valid      (read_valid),
        .read_port_b     (read_port_b),
        .read_step       (read_step),
        .read_index      (read_index),
        .read_value      (read_value),
        .read_pass       (read_pass),
        .read_pass_end   (read_pass_end),
        .gather_select_a (select_a_a),
        .gather_select_b (select_b_a),
        .bist_gather     (gather_a),
        .macro_error     (macro_error_a),
        .march_error_a   (march_error_a_a),
        .march_error_b   (march_error_b_a),
        .cross_error     (cross_error_a),
        .map_a           (map_a_a),
        .map_b           (map_b_a)
    );

    tbaq_mbist_diag u_copy_b (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .kind            (kind),
        .macro           (macro),
        .read_valid      (read_valid),
        .read_port_b     (read_port_b),
        .read_step       (read_step),
        .read_index      (read_index),
        .read_value      (read_value),
        .read_pass       (read_pass),
        .read_pass_end   (read_pass_end),
        .gather_select_a (select_a_b),
        .gather_select_b (select_b_b),
        .bist_gather     (gather_b),
        .macro_error     (macro_error_b),
        .march_error_a   (march_error_a_b),
        .march_error_b   (march_error_b_b),
        .cross_error     (cross_error_b),
        .map_a           (map_a_b),
        .map_b           (map_b_b)
    );

    // ------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------

    // The first cycle resets both copies and clears their diagnosis
    // registers, which have no reset of their own.
    logic       started;
    logic [3:0] macro_held;

    initial started = 1'b0;

    always_ff @(posedge clk) begin
        started    <= 1'b1;
        macro_held <= macro;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
            assume (clear);
        end else begin
            assume (macro == macro_held);
        end
        assume (macro <= 4'd14);
        assume ((gather_a & own_bits) == (gather_b & own_bits));
    end

    // ------------------------------------------------------------------
    // Every output equal in every cycle after the first
    // ------------------------------------------------------------------

    always_comb begin
        if (started) begin
            assert (select_a_a == select_a_b);
            assert (select_b_a == select_b_b);
            assert (macro_error_a == macro_error_b);
            assert (march_error_a_a == march_error_a_b);
            assert (march_error_b_a == march_error_b_b);
            assert (cross_error_a == cross_error_b);
            assert (map_a_a == map_a_b);
            assert (map_b_a == map_b_b);
        end
    end

endmodule
