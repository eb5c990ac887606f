// ======================================================================
// fourstate_tb.sv
// Control outputs known after every reset
// ======================================================================

`timescale 1ns/1ps

module fourstate_tb;

    // ==================================================================
    // Timing
    // ==================================================================

    localparam real CLK_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 20.0;
    localparam real TCK_PERIOD  = 50.0;

    // Minimum reset lengths and the settling time after a release, as the
    // interface document gives them in Section 3
    localparam real RST_LENGTH    = 200.0;
    localparam int  HRESET_CYCLES = 2;
    localparam real TRST_LENGTH   = 2 * TCK_PERIOD;
    localparam real SETTLE        = 200.0;

    // Checked window after each settling time
    localparam real WINDOW        = 2000.0;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic        clk  = 1'b0;
    logic        hclk = 1'b0;
    logic        tck  = 1'b0;

    // Every register and reset starts unknown
    logic        rst_n   = 1'bx;
    logic        hresetn = 1'bx;
    logic        trst_n  = 1'bx;

    // Idle controls
    logic        smp_valid  = 1'b0;
    logic        code_ready = 1'b1;
    logic        hsel       = 1'b0;
    logic [1:0]  htrans     = 2'b00;
    logic        hready     = 1'b1;
    logic        tms        = 1'b1;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;

    // Data that no idle control qualifies stays unknown
    logic [7:0]  smp_i          = 'x;
    logic [7:0]  smp_q          = 'x;
    logic        smp_line_start = 1'bx;
    logic [11:0] haddr          = 'x;
    logic        hwrite         = 1'bx;
    logic [2:0]  hsize          = 'x;
    logic [31:0] hwdata         = 'x;
    logic        tdi            = 1'bx;
    logic [15:0] scan_in        = 'x;

    logic        smp_ready;
    logic        code_valid;
    logic [31:0] code_data;
    logic        code_last;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;
    logic        tdo;
    logic [15:0] scan_out;

    tbaq dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .tck            (tck),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_line_start (smp_line_start),
        .code_valid     (code_valid),
        .code_ready     (code_ready),
        .code_data      (code_data),
        .code_last      (code_last),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hrdata         (hrdata),
        .hresp          (hresp),
        .irq            (irq),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Clocks
    // ==================================================================

    // First rising edges at unrelated offsets, so that no two clocks share an edge
    initial begin
        #1.37;
        forever begin
            clk = 1'b1;
            #(CLK_PERIOD / 2);
            clk = 1'b0;
            #(CLK_PERIOD / 2);
        end
    end

    initial begin
        #6.91;
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2);
        end
    end

    initial begin
        #17.23;
        forever begin
            tck = 1'b1;
            #(TCK_PERIOD / 2);
            tck = 1'b0;
            #(TCK_PERIOD / 2);
        end
    end

    // ==================================================================
    // Checks
    // ==================================================================

    logic [22:0] control;
    bit          checking = 1'b0;
    string       phase    = "start";
    int          samples  = 0;
    int          failures = 0;
    int          unknown_samples [23];
    realtime     first_unknown   [23];

    assign control = {scan_out, tdo, irq, hresp, hreadyout, code_last, code_valid, smp_ready};

    function automatic string output_name(int index);
        string labels [7] = '{"smp_ready", "code_valid", "code_last", "hreadyout", "hresp", "irq", "tdo"};
        if (index < 7)
            return labels[index];
        return $sformatf("scan_out[%0d]", index - 7);
    endfunction

    task automatic check_now();
        string names;
        samples++;
        if (!$isunknown(control))
            return;
        failures++;
        names = "";
        for (int i = 0; i < 23; i++) begin
            if ($isunknown(control[i])) begin
                if (unknown_samples[i] == 0)
                    first_unknown[i] = $realtime;
                unknown_samples[i]++;
                names = {names, " ", output_name(i)};
            end
        end
        if (failures <= 20)
            $display("%t ns %s: unknown control output:%s", $realtime, phase, names);
    endtask

    // Every edge of every clock, and every change of an output
    always @(clk or hclk or tck or control) begin
        if (checking)
            check_now();
    end

    // ==================================================================
    // Reset sequences
    // ==================================================================

    // hresetn is released just after a rising hclk edge, as AHB-Lite requires
    task automatic release_hresetn();
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    task automatic settle_and_check(string name);
        #(SETTLE);
        phase    = name;
        checking = 1'b1;
        check_now();
        #(WINDOW);
    endtask

    initial begin
        $timeformat(-9, 3, "", 12);

        // All three together from the unknown start, ahead of the first clock edge
        #1.0;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        trst_n  = 1'b0;
        #(RST_LENGTH);
        rst_n  = 1'b1;
        trst_n = 1'b1;
        release_hresetn();
        settle_and_check("after all resets");

        // rst_n alone, at an edge-free time
        #3.1;
        phase = "rst_n alone";
        rst_n = 1'b0;
        #(RST_LENGTH);
        rst_n = 1'b1;
        settle_and_check("after rst_n alone");

        // hresetn alone for its two cycles
        @(posedge hclk);
        #1;
        phase   = "hresetn alone";
        hresetn = 1'b0;
        repeat (HRESET_CYCLES - 1) @(posedge hclk);
        release_hresetn();
        settle_and_check("after hresetn alone");

        // trst_n alone, with TMS high throughout
        #7.7;
        phase  = "trst_n alone";
        trst_n = 1'b0;
        #(TRST_LENGTH);
        trst_n = 1'b1;
        settle_and_check("after trst_n alone");

        if (failures == 0 && samples > 0) begin
            $display("FOURSTATE PASS: %0d samples of 23 control outputs, none unknown", samples);
            $finish;
        end
        for (int i = 0; i < 23; i++) begin
            if (unknown_samples[i] > 0)
                $display("%-14s unknown in %0d samples, first at %.3f ns", output_name(i), unknown_samples[i], first_unknown[i]);
        end
        $display("FOURSTATE FAIL: %0d of %0d samples held an unknown control output", failures, samples);
        $fatal(1);
    end

endmodule
