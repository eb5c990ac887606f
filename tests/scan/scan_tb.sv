// ======================================================================
// scan_tb.sv
// Scan shift through every chain of the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_tb;

    // ==================================================================
    // Settings
    // ==================================================================

    localparam int  CHAINS        = 16;
    localparam real PERIOD        = 50.0;
    localparam int  MARKER_LENGTH = 8;
    localparam int  MAX_CYCLES    = 4096;

    // Shift cycles of each chain, traced from the netlist, with bit 16 set
    // where the chain inverts
    logic [31:0] expected [CHAINS];

    // ==================================================================
    // Design under test
    // ==================================================================

    // One 20 MHz source drives all three clock ports in shift
    logic        shift_clock = 1'b0;
    logic [15:0] scan_in     = '0;
    logic [15:0] scan_out;

    logic        smp_ready;
    logic        code_valid;
    logic [31:0] code_data;
    logic        code_last;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;
    logic        tdo;

    tbaq dut (
        .clk            (shift_clock),
        .rst_n          (1'b1),
        .hclk           (shift_clock),
        .tck            (shift_clock),
        .smp_valid      (1'b0),
        .smp_ready      (smp_ready),
        .smp_i          (8'd0),
        .smp_q          (8'd0),
        .smp_line_start (1'b0),
        .code_valid     (code_valid),
        .code_ready     (1'b0),
        .code_data      (code_data),
        .code_last      (code_last),
        .hresetn        (1'b1),
        .hsel           (1'b0),
        .haddr          (12'd0),
        .htrans         (2'b00),
        .hwrite         (1'b0),
        .hsize          (3'd2),
        .hwdata         (32'd0),
        .hready         (1'b1),
        .hreadyout      (hreadyout),
        .hrdata         (hrdata),
        .hresp          (hresp),
        .irq            (irq),
        .tms            (1'b1),
        .tdi            (1'b0),
        .tdo            (tdo),
        .trst_n         (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Pattern
    // ==================================================================

    // 0011 repeated, with a run of ones that the pattern never holds as the
    // marker, so that a chain's delay is found without knowing it
    int marker_start;

    function automatic logic pattern_bit(int cycle);
        if (cycle >= marker_start && cycle < marker_start + MARKER_LENGTH)
            return 1'b1;
        return cycle[1];
    endfunction

    // ==================================================================
    // Shift
    // ==================================================================

    logic [15:0] seen [MAX_CYCLES];
    int          cycles;
    int          longest;
    int          failures;
    string       expected_file;

    initial begin
        if (!$value$plusargs("expected=%s", expected_file)) begin
            $display("SCAN FAIL: no +expected=FILE of chain lengths");
            $finish;
        end
        $readmemh(expected_file, expected);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (int'(expected[chain][15:0]) > longest)
                longest = int'(expected[chain][15:0]);
        end

        // Fill every chain, send the marker, and wait for it at the longest
        // chain's end with some room for a chain longer than traced
        // The marker starts one cycle after a multiple of four, so that the
        // pattern is 0 on both sides of it and no run of ones joins it
        marker_start = ((longest + 16 + 3) / 4) * 4 + 1;
        cycles       = marker_start + MARKER_LENGTH + longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: chains of %0d cycles exceed the bench's %0d", longest, MAX_CYCLES);
            $finish;
        end

        // Inputs change a quarter period after each rising edge, and outputs
        // are read three quarters after it
        for (int cycle = 0; cycle < cycles; cycle++) begin
            shift_clock = 1'b1;
            #(PERIOD / 4);
            scan_in = {CHAINS{pattern_bit(cycle)}};
            #(PERIOD / 4);
            shift_clock = 1'b0;
            #(PERIOD / 4);
            seen[cycle] = scan_out;
            #(PERIOD / 4);
        end

        // ==============================================================
        // Checks
        // ==============================================================

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int   length;
            int   found;
            logic invert;
            int   mismatches;

            length = int'(expected[chain][15:0]);
            invert = expected[chain][16];

            // First cycle at which the marker has come out
            found = -1;
            for (int cycle = marker_start; cycle + MARKER_LENGTH <= cycles && found < 0; cycle++) begin
                int ones;
                ones = 0;
                for (int i = 0; i < MARKER_LENGTH; i++) begin
                    if ((seen[cycle + i][chain] ^ invert) === 1'b1)
                        ones++;
                end
                if (ones == MARKER_LENGTH)
                    found = cycle - marker_start;
            end

            // Every bit out once the chain has filled
            mismatches = 0;
            if (found >= 0) begin
                for (int cycle = found; cycle < cycles; cycle++) begin
                    if ((seen[cycle][chain] ^ invert) !== pattern_bit(cycle - found))
                        mismatches++;
                end
            end

            if (found < 0) begin
                $display("chain %2d: marker not seen at scan_out within %0d cycles", chain, cycles);
                failures++;
            end else if (found != length || mismatches != 0) begin
                $display("chain %2d: %0d shift cycles measured, %0d traced, %0d bits wrong",
                         chain, found, length, mismatches);
                failures++;
            end else begin
                $display("chain %2d: %0d shift cycles, %0d bits checked", chain, found, cycles - found);
            end
        end

        if (failures == 0)
            $display("SCAN PASS: %0d chains shift their pattern in %0d cycles", CHAINS, cycles);
        else
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
