// ======================================================================
// tbaq_tb.sv
// Self-checking top-level testbench of the quantizer
// ======================================================================

module tbaq_tb;

    import tbaq_tb_pkg::*;
    import tbaq_tb_fault_pkg::PORT_A;
    import tbaq_tb_fault_pkg::PORT_B;
    import tbaq_tb_fault_pkg::LINES_ADDR;
    import tbaq_tb_fault_pkg::LINES_DIN;
    import tbaq_tb_fault_pkg::LINES_DOUT;
    import tbaq_tb_fault_pkg::LINES_ADDR_DIN;
    import tbaq_tb_fault_pkg::FAULT_STUCK_0;
    import tbaq_tb_fault_pkg::FAULT_STUCK_1;
    import tbaq_tb_fault_pkg::FAULT_SHORT_AND;
    import tbaq_tb_fault_pkg::set_fault;
    import tbaq_tb_fault_pkg::clear_fault;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic        clk            = 1'b0;
    logic        rst_n          = 1'b1;
    logic        hclk           = 1'b0;
    logic        tck            = 1'b0;

    logic        smp_valid      = 1'b0;
    logic        smp_ready;
    logic [7:0]  smp_i          = 8'd0;
    logic [7:0]  smp_q          = 8'd0;
    logic        smp_line_start = 1'b0;

    logic        code_valid;
    logic        code_ready     = 1'b0;
    logic [31:0] code_data;
    logic        code_last;

    logic        hresetn        = 1'b1;
    logic        hsel           = 1'b0;
    logic [11:0] haddr          = 12'd0;
    logic [1:0]  htrans         = 2'b00;
    logic        hwrite         = 1'b0;
    logic [2:0]  hsize          = 3'd2;
    logic [31:0] hwdata         = 32'd0;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;

    logic        tms            = 1'b1;
    logic        tdi            = 1'b0;
    logic        tdo;
    logic        trst_n         = 1'b1;

    logic        scan_en        = 1'b0;
    logic        test_mode      = 1'b0;
    logic [15:0] scan_in        = 16'd0;
    logic [15:0] scan_out;

    // One slave on the bus, so HREADY follows HREADYOUT unless another slave's wait state is mimicked
    logic        hready_hold    = 1'b0;

    assign hready = hreadyout & ~hready_hold;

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
    // Handshake sampling
    // ==================================================================

    // A process woken by a rising edge can already see the registers that the edge loaded, so
    // handshakes are judged on the ports sampled at the falling edge before it. The bench changes
    // inputs only after rising edges, or while the port in question cannot accept.
    logic        smp_valid_seen  = 1'b0;
    logic        smp_ready_seen  = 1'b0;
    logic        code_valid_seen = 1'b0;
    logic        code_ready_seen = 1'b0;
    logic [31:0] code_data_seen  = 32'd0;
    logic        code_last_seen  = 1'b0;
    logic        hreadyout_seen  = 1'b1;
    logic [31:0] hrdata_seen     = 32'd0;
    logic        hresp_seen      = 1'b0;
    logic        irq_seen        = 1'b0;

    always @(negedge clk) begin
        smp_valid_seen  = smp_valid;
        smp_ready_seen  = smp_ready;
        code_valid_seen = code_valid;
        code_ready_seen = code_ready;
        code_data_seen  = code_data;
        code_last_seen  = code_last;
        if (debug_level > 1 && smp_valid)
            $display("debug: negedge %0.1f cycle %0d valid %0d ready %0d start %0d i %02h", $realtime, clk_cycles, smp_valid, smp_ready, smp_line_start, smp_i);
    end

    always @(negedge hclk) begin
        hreadyout_seen = hreadyout;
        hrdata_seen    = hrdata;
        hresp_seen     = hresp;
        irq_seen       = irq;
        if (debug_level > 2)
            $display("debug: hclk negedge %0.1f hresetn %0d sel %0d trans %0d addr %03h write %0d wdata %08h | readyout %0d resp %0d rdata %08h",
                     $realtime, hresetn, hsel, htrans, haddr, hwrite, hwdata, hreadyout, hresp, hrdata);
    end

    // ==================================================================
    // Clocks
    // ==================================================================

    real clk_period = 8.333;

    // A stopped clock finishes its high phase and then stays low, and
    // restarts on its own grid of edges
    bit  clk_running  = 1'b1;
    bit  hclk_running = 1'b1;

    // The three clocks start at unrelated phases
    initial begin : core_clock_source
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.333;
        #1.1;
        forever begin
            #(clk_period / 2.0);
            if (clk || clk_running)
                clk = ~clk;
        end
    end

    initial begin : fabric_clock_source
        #3.7;
        forever begin
            #10.0;
            if (hclk || hclk_running)
                hclk = ~hclk;
        end
    end

    initial begin : tap_clock_source
        #7.3;
        forever begin
            #25.0;
            tck = ~tck;
        end
    end

    longint clk_cycles  = 0;
    longint hclk_cycles = 0;

    always @(posedge clk) begin
        clk_cycles <= clk_cycles + 1;
    end

    always @(posedge hclk) begin
        hclk_cycles <= hclk_cycles + 1;
    end

    // Inputs change a little after the rising edge, never on it, so that no
    // flop can take a value written in the same time step as its edge
    task automatic clk_edge();
        @(posedge clk);
        #(clk_period / 8.0);
    endtask

    task automatic hclk_edge();
        @(posedge hclk);
        #2.0;
    endtask

    // ==================================================================
    // Verdict, watchdog and random numbers
    // ==================================================================

    string  test_name   = "";
    string  activity    = "starting";
    int     debug_level = 0;
    real    watchdog_us = 2000.0;
    bit     failed      = 1'b0;
    int     checks      = 0;

    // With +keep_going every failure is printed and the run goes on, to see past a known fault
    bit     keep_going  = 1'b0;
    int     failures    = 0;

    task automatic fail(string message);
        failures++;
        if (!failed || (keep_going && failures <= 40))
            $display("BENCH FAIL: %s (at %0.1f ns, test %s)", message, $realtime, test_name);
        failed = 1'b1;
        if (!keep_going || failures > 40) begin
            $finish;
            #1;
        end
    endtask

    task automatic pass();
        if (failed)
            $display("BENCH FAIL: %0d failures", failures);
        if (!failed) begin
            $display("%0d checks passed, %0.1f us simulated", checks, $realtime / 1000.0);
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin : watchdog
        forever begin
            #1000.0;
            if ($realtime > watchdog_us * 1000.0) begin
                $display("BENCH FAIL: watchdog: no verdict after %0.0f us (test %s, %s; %0d samples accepted, %0d of %0d words, word %0d of a block)",
                         watchdog_us, test_name, activity, samples_accepted, expect_index, expected.size(), word_in_block);
                $finish;
            end
        end
    end

    // Independent xorshift streams, so that one process's draws do not move another's
    localparam int STREAM_READY = 0;
    localparam int STREAM_GAP   = 1;
    localparam int STREAM_TEST  = 2;
    localparam int STREAM_START = 3;
    localparam int STREAM_POLL  = 4;

    int unsigned random_state [5] = '{32'h1234_5678, 32'h9E37_79B9, 32'h7F4A_7C15, 32'h2545_F491, 32'h6A09_E667};

    function automatic int unsigned random_word(int stream);
        int unsigned state;
        state = random_state[stream];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        random_state[stream] = state;
        return state;
    endfunction

    function automatic int random_range(int stream, int low, int high);
        return low + int'(random_word(stream) % (high - low + 1));
    endfunction

    function automatic void seed_random(int unsigned seed);
        for (int s = 0; s < 5; s++) begin
            random_state[s] = random_state[s] ^ (seed * 32'h0101_0101 + s * 32'h1F3D_5B79);
            if (random_state[s] == 0)
                random_state[s] = 32'h1;
            void'(random_word(s));
        end
    endfunction

    // ==================================================================
    // Reset monitors
    // ==================================================================

    // Judging starts once each reset has acted
    bit core_armed = 1'b0;
    bit ahb_armed  = 1'b0;

    always @(posedge clk) begin
        if (core_armed && !rst_n) begin
            if (smp_ready)
                fail("smp_ready is high while rst_n is asserted");
            if (code_valid)
                fail("code_valid is high while rst_n is asserted");
        end
    end

    always @(posedge hclk) begin
        if (ahb_armed && !hresetn) begin
            if (!hreadyout)
                fail("hreadyout is low while hresetn is asserted");
            if (irq)
                fail("irq is high while hresetn is asserted");
        end
    end

    // Samples that must not be taken in a window the test declares
    bit    accept_forbidden = 1'b0;
    string accept_reason    = "";

    always @(posedge clk) begin
        if (core_armed && rst_n && smp_valid_seen && smp_ready_seen && accept_forbidden)
            fail($sformatf("a sample was accepted %s", accept_reason));
    end

    // Rising edges of irq, counted at hclk
    int irq_rises    = 0;
    bit irq_previous = 1'b0;

    always @(posedge hclk) begin
        if (ahb_armed && hresetn && irq_seen && !irq_previous)
            irq_rises <= irq_rises + 1;
        irq_previous <= irq_seen;
    end

    // ==================================================================
    // Output monitor
    // ==================================================================

    localparam int MON_OFF      = 0;
    localparam int MON_COMPARE  = 1;
    localparam int MON_PROTOCOL = 2;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LONG   = 2;
    localparam int READY_LOW    = 3;

    int          monitor_mode     = MON_OFF;
    logic [32:0] expected [$];
    int          expect_index     = 0;
    int          expect_block     = 0;
    int          word_in_block    = 0;
    int          block_length     = 0;
    int          words_seen       = 0;
    int          blocks_seen      = 0;
    logic [31:0] block_header [4] = '{default: 32'd0};
    logic [31:0] last_header  [4] = '{default: 32'd0};
    header_t     header_log [$];
    bit          frame_flag_seen  = 1'b0;
    bit          held_valid       = 1'b0;
    logic [32:0] held_word        = 33'd0;
    int          ready_mode       = READY_ALWAYS;
    int          ready_run        = 0;
    bit          ready_level      = 1'b1;

    // A BIST run that starts clears the data path, and with it a word held at the port
    bit          bist_may_clear   = 1'b0;

    function automatic string header_field(int word);
        case (word)
            0:       return "header word 0 (sync, block index)";
            1:       return "header word 1 (budget, search index k)";
            2:       return "header word 2 (code bits used)";
            3:       return "header word 3 (segments, flags, M)";
            default: return "code word";
        endcase
    endfunction

    task automatic take_word(logic [32:0] word);
        logic [32:0] wanted;
        bit          last_expected;

        words_seen++;

        // against the model
        if (monitor_mode == MON_OFF)
            fail($sformatf("unexpected output word %09h while no output is due", word));
        if (monitor_mode == MON_COMPARE) begin
            if (expect_index >= expected.size())
                fail($sformatf("extra output word %09h after the %0d expected words", word, expected.size()));
            wanted = expected[expect_index];
            if (word !== wanted) begin
                fail($sformatf("output word %0d (block %0d, word %0d, %s): got last=%0d data=%08h, expected last=%0d data=%08h",
                               expect_index, expect_block, word_in_block, header_field(word_in_block),
                               word[32], word[31:0], wanted[32], wanted[31:0]));
                monitor_mode = MON_PROTOCOL;
            end
            expect_index++;
            if (wanted[32])
                expect_block++;
            checks++;
        end

        // block structure from the output stream format
        if (word_in_block < HEADER_LEN)
            block_header[word_in_block] = word[31:0];
        if (word_in_block == 0 && word[31:16] != SYNC_WORD)
            fail($sformatf("block %0d starts with %08h, not the sync word", blocks_seen, word[31:0]));
        if (word_in_block == 2)
            block_length = HEADER_LEN + (BLOCK_LEN + int'(word[16:0]) + 31) / 32;
        word_in_block++;
        last_expected = word_in_block > 2 && word_in_block == block_length;
        if (word[32] != last_expected)
            fail($sformatf("code_last=%0d on word %0d of a block of %0d words", word[32], word_in_block - 1, block_length));
        if (word[32]) begin
            blocks_seen++;
            last_header = block_header;
            header_log.push_back({block_header[3], block_header[2], block_header[1], block_header[0]});
            if (block_header[3][6])
                frame_flag_seen = 1'b1;
            word_in_block = 0;
        end
    endtask

    function automatic bit next_ready();
        case (ready_mode)
            READY_ALWAYS: begin
                return 1'b1;
            end
            READY_LOW: begin
                return 1'b0;
            end
            READY_RANDOM: begin
                if (ready_run <= 0) begin
                    ready_level = !ready_level;
                    if (ready_level)
                        ready_run = random_range(STREAM_READY, 1, 40);
                    else if (random_range(STREAM_READY, 0, 63) == 0)
                        ready_run = random_range(STREAM_READY, 100, 900);
                    else
                        ready_run = random_range(STREAM_READY, 1, 12);
                end
                ready_run--;
                return ready_level;
            end
            default: begin
                if (ready_run <= 0) begin
                    ready_level = !ready_level;
                    if (ready_level)
                        ready_run = random_range(STREAM_READY, 100, 3000);
                    else
                        ready_run = random_range(STREAM_READY, 1000, 9000);
                end
                ready_run--;
                return ready_level;
            end
        endcase
    endfunction

    // A word offered stays offered, unchanged, until it is taken
    initial begin : output_monitor
        forever begin
            @(posedge clk);
            if (!core_armed || !rst_n) begin
                held_valid = 1'b0;
                if (core_armed) begin
                    word_in_block = 0;
                    blocks_seen   = 0;
                end
            end
            else begin
                if (held_valid && !code_valid_seen && !bist_may_clear)
                    fail($sformatf("code_valid fell before the held word %09h was taken", held_word));
                if (held_valid && {code_last_seen, code_data_seen} !== held_word)
                    fail($sformatf("held word changed from %09h to %09h before it was taken", held_word, {code_last_seen, code_data_seen}));
                if (code_valid_seen && code_ready_seen)
                    take_word({code_last_seen, code_data_seen});
                held_valid = code_valid_seen && !code_ready_seen;
                held_word  = {code_last_seen, code_data_seen};
            end
            #(clk_period / 8.0);
            code_ready <= next_ready();
        end
    end

    // ==================================================================
    // AHB-Lite master
    // ==================================================================

    ahb_transfer_t ahb_queue [$];
    bit            ahb_busy = 1'b0;

    // Runs the queued transfers pipelined, then checks each response
    task automatic ahb_run();
        int            count;
        int            next;
        int            address_index;
        int            data_index;
        bit            error_expected;
        ahb_transfer_t item;

        while (ahb_busy)
            hclk_edge();
        ahb_busy = 1'b1;

        count         = ahb_queue.size();
        next          = 0;
        address_index = -1;
        data_index    = -1;

        while (next < count || address_index >= 0 || data_index >= 0) begin
            if (address_index < 0 && next < count) begin
                address_index = next;
                next++;
            end

            // address phase
            if (address_index >= 0) begin
                item    = ahb_queue[address_index];
                hsel   <= 1'b1;
                haddr  <= item.address;
                htrans <= item.trans;
                hwrite <= item.write;
                hsize  <= item.size;
            end
            else begin
                hsel   <= 1'b0;
                htrans <= HTRANS_IDLE;
            end

            // data phase
            if (data_index >= 0)
                hwdata <= ahb_queue[data_index].write_data;

            hclk_edge();

            if (data_index >= 0 && !hreadyout_seen) begin
                ahb_queue[data_index].wait_cycles++;
                if (hresp_seen)
                    ahb_queue[data_index].error = 1'b1;
                if (ahb_queue[data_index].wait_cycles > 16)
                    fail($sformatf("hreadyout low for 16 cycles on a transfer to %03h", ahb_queue[data_index].address));
            end
            if (hreadyout_seen) begin
                if (data_index >= 0) begin
                    ahb_queue[data_index].read_data = hrdata_seen;
                    if (hresp_seen)
                        ahb_queue[data_index].error = 1'b1;
                end
                data_index    = address_index;
                address_index = -1;
            end
        end

        hsel   <= 1'b0;
        htrans <= HTRANS_IDLE;
        hwrite <= 1'b0;

        // responses: OKAY with no wait state for words, two-cycle ERROR for other sizes
        foreach (ahb_queue[n]) begin
            item           = ahb_queue[n];
            error_expected = item.trans[1] && item.size != HSIZE_WORD && hresetn;
            if (error_expected && !(item.error && item.wait_cycles == 1))
                fail($sformatf("%s of size %0d at %03h: expected a two-cycle ERROR, got error=%0d after %0d wait cycles",
                               item.write ? "write" : "read", item.size, item.address, item.error, item.wait_cycles));
            if (!error_expected && (item.error || item.wait_cycles != 0))
                fail($sformatf("%s at %03h (htrans %0d): expected OKAY with no wait state, got error=%0d after %0d wait cycles",
                               item.write ? "write" : "read", item.address, item.trans, item.error, item.wait_cycles));
        end
        checks++;
        ahb_busy = 1'b0;
    endtask

    function automatic ahb_transfer_t transfer(bit write, logic [11:0] address, logic [31:0] data = 32'd0,
                                               logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ);
        ahb_transfer_t item;
        item.write       = write;
        item.address     = address;
        item.size        = size;
        item.trans       = trans;
        item.write_data  = data;
        item.read_data   = 32'd0;
        item.error       = 1'b0;
        item.wait_cycles = 0;
        return item;
    endfunction

    // A process that builds the queue waits for the bus first, since a register
    // poller may run beside the stimulus
    task automatic ahb_wait_free();
        while (ahb_busy)
            hclk_edge();
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = HSIZE_WORD);
        ahb_wait_free();
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, address, data, size));
        ahb_run();
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = HSIZE_WORD);
        ahb_wait_free();
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b0, address, 32'd0, size));
        ahb_run();
        data = ahb_queue[0].read_data;
    endtask

    task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
        logic [31:0] data;
        ahb_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
        checks++;
    endtask

    // Polls a register until it shows a value, for settings that come back through the core
    task automatic ahb_wait_value(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
        logic [31:0] data;
        int          polls;
        polls = 0;
        forever begin
            ahb_read(address, data);
            if ((data & mask) === (value & mask))
                break;
            polls++;
            if (polls > limit) begin
                fail($sformatf("%s: register %03h still reads %08h after %0d polls, expected %08h under mask %08h",
                               what, address, data, limit, value, mask));
                break;
            end
        end
        checks++;
    endtask

    // ==================================================================
    // TAP master
    // ==================================================================

    // TMS and TDI change on the falling edge, TDO is taken on the rising edge
    task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
        @(negedge tck);
        tms <= tms_value;
        tdi <= tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_reset();
        bit unused;
        repeat (5)
            tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle to Shift-IR or Shift-DR
    task automatic tap_to_shift(bit instruction);
        bit unused;
        tap_clock(1'b1, 1'b0, unused);
        if (instruction)
            tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
    endtask

    // Shifts length bits, bit 0 first, and returns through Update to Run-Test/Idle
    task automatic tap_shift(int length, logic [323:0] data_in, output logic [323:0] data_out);
        bit out_bit;
        bit unused;
        data_out = '0;
        for (int i = 0; i < length; i++) begin
            tap_clock(i == length - 1, data_in[i], out_bit);
            data_out[i] = out_bit;
        end
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
    endtask

    task automatic tap_instruction(logic [3:0] code);
        logic [323:0] captured;
        tap_to_shift(1'b1);
        tap_shift(4, {320'd0, code}, captured);
        if (captured[3:0] !== IR_CAPTURE)
            fail($sformatf("Capture-IR loaded %04b, expected %04b", captured[3:0], IR_CAPTURE));
        checks++;
    endtask

    task automatic tap_data(int length, logic [323:0] data_in, output logic [323:0] data_out);
        tap_to_shift(1'b0);
        tap_shift(length, data_in, data_out);
    endtask

    task automatic tap_expect_idcode(string what);
        logic [323:0] captured;
        tap_data(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, captured[31:0], IDCODE_VALUE));
        checks++;
    endtask

    // ==================================================================
    // Resets
    // ==================================================================

    task automatic note_resets_acted();
        core_armed = 1'b1;
        ahb_armed  = 1'b1;
    endtask

    // All three resets from time zero, released in the order the interface allows
    task automatic power_on_reset();
        #1.0;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        trst_n  = 1'b0;
        tms     = 1'b1;
        repeat (3) hclk_edge();
        note_resets_acted();
        #200.0;
        @(negedge tck);
        trst_n = 1'b1;
        rst_n  = 1'b1;
        hclk_edge();
        hresetn <= 1'b1;
        repeat (3) @(posedge tck);
    endtask

    // Minimum lengths from the interface document, Section 3
    task automatic pulse_rst_n(real length_ns = 100.0);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
    endtask

    // Asserted at once, released on an hclk edge after at least the minimum length
    task automatic pulse_hresetn(real length_ns = 60.0);
        hresetn = 1'b0;
        #(length_ns);
        hclk_edge();
        hresetn <= 1'b1;
    endtask

    // TMS is high while TRST rises, and the first access waits two tck cycles
    task automatic pulse_trst_n();
        @(negedge tck);
        tms    <= 1'b0;
        trst_n  = 1'b0;
        @(negedge tck);
        tms <= 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        repeat (2) @(posedge tck);
    endtask

    // ==================================================================
    // Stimulus
    // ==================================================================

    logic [31:0] stimulus [$];
    string       case_name        = "";
    int          gap_mode         = 0;
    bit          flush_mix        = 1'b0;
    int          flush_count      = 0;
    bit          stop_stimulus    = 1'b0;
    bit          on_clk_edge      = 1'b0;
    bit          stimulus_done    = 1'b0;
    longint      samples_accepted = 0;
    longint      window_first     = -1;
    longint      window_last      = -1;
    logic [31:0] irq_enable_value = IRQ_FLUSH_DONE;
    int          case_budget      = BUDGET_RESET;
    int          case_line_length = LINE_RESET;

    // Sustained window of the workload: blocks 1 to 20
    localparam longint WINDOW_START = 1 * BLOCK_LEN;
    localparam longint WINDOW_END   = 21 * BLOCK_LEN - 1;

    task automatic load_case(string name);
        int          file;
        int          found;
        logic [31:0] op;
        logic [35:0] word;

        case_name        = name;
        samples_accepted = 0;
        stimulus_done    = 1'b0;
        stimulus.delete();
        expected.delete();

        file = $fopen({"tests/cases/", name, "/stim.hex"}, "r");
        if (file == 0)
            fail($sformatf("cannot open tests/cases/%s/stim.hex", name));
        while (!$feof(file)) begin
            found = $fscanf(file, "%h\n", op);
            if (found == 1)
                stimulus.push_back(op);
        end
        $fclose(file);

        file = $fopen({"tests/cases/", name, "/expect.hex"}, "r");
        if (file == 0)
            fail($sformatf("cannot open tests/cases/%s/expect.hex", name));
        while (!$feof(file)) begin
            found = $fscanf(file, "%h\n", word);
            if (found == 1)
                expected.push_back(word[32:0]);
        end
        $fclose(file);

        if (stimulus.size() == 0 || stimulus[stimulus.size() - 1][31:28] != OP_END)
            fail($sformatf("case %s: stimulus is empty or has no end", name));

        // settings that the file makes before its first sample
        case_budget      = BUDGET_RESET;
        case_line_length = LINE_RESET;
        foreach (stimulus[n]) begin
            if (stimulus[n][31:28] == OP_SAMPLE)
                break;
            if (stimulus[n][31:28] == OP_BUDGET)
                case_budget = int'(stimulus[n][16:0]);
            if (stimulus[n][31:28] == OP_LINE_LENGTH)
                case_line_length = int'(stimulus[n][15:0]);
        end
        $display("case %s: %0d operations, %0d expected words", name, stimulus.size(), expected.size());
    endtask

    // Compare mode from the first word of the case
    task automatic arm_compare();
        expect_index    = 0;
        expect_block    = 0;
        frame_flag_seen = 1'b0;
        if (word_in_block != 0)
            fail("the output stream is not at a block boundary when a case starts");
        monitor_mode = MON_COMPARE;
    endtask

    task automatic set_budget(int value);
        int stored;
        stored = value > BUDGET_MAX ? BUDGET_MAX : value;
        ahb_write(REG_BUDGET, value);
        ahb_wait_value(REG_BUDGET, 32'h0001_FFFF, stored, 200, "BUDGET read-back of the applied copy");
    endtask

    task automatic set_line_length(int value);
        ahb_write(REG_LINE_LENGTH, value);
        ahb_wait_value(REG_LINE_LENGTH, 32'h0000_FFFF, value, 200, "LINE_LENGTH read-back of the applied copy");
    endtask

    task automatic set_enable(bit value);
        ahb_write(REG_CONTROL, value ? CONTROL_ENABLE : 32'd0);
        ahb_wait_value(REG_STATUS, 32'h3, {30'd0, 1'b1, value}, 200, "STATUS after an enable write");
        ahb_expect(REG_CONTROL, 32'h7, {29'd0, 2'b00, value}, "CONTROL read-back");
    endtask

    task automatic configure_core(logic [31:0] irq_enable, int budget, int line_length);
        irq_enable_value = irq_enable;
        ahb_write(REG_IRQ_ENABLE, irq_enable);
        ahb_expect(REG_IRQ_ENABLE, 32'h7, irq_enable, "IRQ_ENABLE read-back");
        set_budget(budget);
        set_line_length(line_length);
        set_enable(1'b1);
    endtask

    task automatic wait_flush_done();
        logic [31:0] value;
        logic [31:0] status_value;
        int          polls;
        int          idle_polls;
        activity = "waiting for flush done";
        polls = 0;
        idle_polls = 0;
        forever begin
            ahb_read(REG_IRQ_STATUS, value);
            if (value & IRQ_FLUSH_DONE)
                break;

            // STATUS.flushing holds until flush done, which follows it within a
            // status snapshot, so a long run of polls without either is a fault
            ahb_read(REG_STATUS, status_value);
            if (status_value[2])
                idle_polls = 0;
            else
                idle_polls++;
            if (idle_polls > 4)
                fail("STATUS.flushing is low while the flush has not raised flush done");

            repeat (8) hclk_edge();
            polls++;
        end

        // irq follows the enabled status bit
        if (irq_enable_value & IRQ_FLUSH_DONE) begin
            hclk_edge();
            if (!irq)
                fail("irq is low while IRQ_STATUS.flush_done and IRQ_ENABLE.flush_done are set");
        end
        ahb_write(REG_IRQ_STATUS, IRQ_FLUSH_DONE);
        ahb_expect(REG_IRQ_STATUS, IRQ_FLUSH_DONE, 32'd0, "IRQ_STATUS.flush_done after its W1C write");
        if ((irq_enable_value & 32'h7) == IRQ_FLUSH_DONE) begin
            repeat (2) hclk_edge();
            if (irq)
                fail("irq stays high after IRQ_STATUS.flush_done was cleared");
        end

        // the flush is over and nothing is outstanding
        ahb_expect(REG_STATUS, 32'h0000_000C, 32'd0, "STATUS.flushing and STATUS.outstanding after flush done");
        if (word_in_block != 0)
            fail($sformatf("flush done was raised at word %0d of a block, before its code_last", word_in_block));
        checks++;
    endtask

    // Flush variants: plain, two back to back, and enable cleared while the flush runs
    task automatic do_flush();
        int variant;
        variant = flush_mix ? flush_count % 3 : 0;
        flush_count++;
        smp_valid <= 1'b0;
        case (variant)
            1: begin
                ahb_wait_free();
                ahb_queue.delete();
                ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH));
                ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH));
                ahb_run();
            end
            2: begin
                ahb_wait_free();
                ahb_queue.delete();
                ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH));
                ahb_queue.push_back(transfer(1'b1, REG_CONTROL, 32'd0));
                ahb_run();
            end
            default: begin
                ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
            end
        endcase
        wait_flush_done();
        if (variant == 2)
            set_enable(1'b1);
    endtask

    // Inputs change just after a rising edge
    task automatic hold_sample(bit valid, bit line_start);
        clk_edge();
        smp_valid      <= valid;
        smp_line_start <= line_start;
        smp_i          <= 8'h5A;
        smp_q          <= 8'hA5;
    endtask

    // One sample, held until accepted
    task automatic drive_sample(logic [31:0] op);
        int gap;
        if (gap_mode == 2) begin
            smp_valid <= 1'b0;
            clk_edge();
        end
        else if (gap_mode != 0 && random_range(STREAM_GAP, 0, 7) == 0) begin
            gap = random_range(STREAM_GAP, 1, 24);
            if (random_range(STREAM_GAP, 0, 31) == 0)
                gap += 300;
            smp_valid <= 1'b0;
            repeat (gap) clk_edge();
        end
        else if (!on_clk_edge) begin
            clk_edge();
        end
        smp_valid      <= 1'b1;
        smp_line_start <= op[16];
        smp_i          <= op[15:8];
        smp_q          <= op[7:0];
        forever begin
            clk_edge();
            if (stop_stimulus) begin
                on_clk_edge = 1'b0;
                return;
            end
            if (rst_n && smp_ready_seen)
                break;
        end
        if (samples_accepted == WINDOW_START)
            window_first = clk_cycles;
        if (samples_accepted == WINDOW_END)
            window_last = clk_cycles;
        if (debug_level > 0 && (samples_accepted < 6 || samples_accepted % 1024 == 0))
            $display("debug: sample %0d accepted at cycle %0d (%0.1f ns), op %08h", samples_accepted, clk_cycles, $realtime, op);
        samples_accepted++;
        smp_valid   <= 1'b0;
        on_clk_edge  = 1'b1;
    endtask

    task automatic drive_stimulus();
        logic [31:0] op;
        on_clk_edge      = 1'b0;
        stimulus_done    = 1'b0;
        samples_accepted = 0;
        foreach (stimulus[n]) begin
            op = stimulus[n];
            if (stop_stimulus)
                break;
            if (op[31:28] != OP_SAMPLE && op[31:28] != OP_IDLE)
                on_clk_edge = 1'b0;
            if (op[31:28] != OP_SAMPLE)
                activity = $sformatf("case %s operation %0d (%08h)", case_name, n + 1, op);
            else
                activity = $sformatf("case %s sample at operation %0d", case_name, n + 1);
            case (op[31:28])
                OP_SAMPLE: begin
                    drive_sample(op);
                end
                OP_FLUSH: begin
                    do_flush();
                end
                OP_BUDGET: begin
                    set_budget(int'(op[16:0]));
                end
                OP_LINE_LENGTH: begin
                    set_line_length(int'(op[15:0]));
                end
                OP_IDLE: begin
                    smp_valid <= 1'b0;
                    if (!on_clk_edge)
                        clk_edge();
                    repeat (int'(op[15:0])) clk_edge();
                    on_clk_edge = 1'b1;
                end
                OP_END: begin
                    break;
                end
                default: begin
                    fail($sformatf("case %s: unknown operation %08h at line %0d", case_name, op, n + 1));
                end
            endcase
        end
        smp_valid     <= 1'b0;
        stimulus_done  = 1'b1;
    endtask

    // All expected words arrived, nothing follows, and the registers agree with the stream
    task automatic finish_case(bit counts_known = 1'b1);
        logic [31:0] value;

        activity = "waiting for the last output words";
        while (expect_index < expected.size() && monitor_mode == MON_COMPARE)
            clk_edge();
        repeat (2000) clk_edge();
        if (expect_index != expected.size())
            fail($sformatf("case %s: %0d words received, %0d expected", case_name, expect_index, expected.size()));
        monitor_mode = MON_OFF;

        if (counts_known)
            ahb_expect(REG_BLOCK_COUNT, 32'hFFFF_FFFF, blocks_seen, "BLOCK_COUNT against the blocks sent since the core reset");
        if (blocks_seen > 0) begin
            ahb_expect(REG_WATER_LEVEL, 32'h00FF_01FF, {8'd0, last_header[3][15:8], 7'd0, last_header[1][8:0]},
                       "WATER_LEVEL against the last header");
            ahb_expect(REG_BITS_USED, 32'h0001_FFFF, {15'd0, last_header[2][16:0]}, "BITS_USED against the last header");
            ahb_expect(REG_IRQ_STATUS, IRQ_BLOCK_DONE, IRQ_BLOCK_DONE, "IRQ_STATUS.block_done after blocks were sent");
        end
        if (frame_flag_seen) begin
            ahb_expect(REG_IRQ_STATUS, IRQ_FRAMING_ERROR, IRQ_FRAMING_ERROR, "IRQ_STATUS.framing_error after a flagged block");
            ahb_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.framing_error after a flagged block");
        end
        ahb_expect(REG_STATUS, 32'h0000_002C, 32'd0, "STATUS at the end of a case");
        $display("case %s: %0d words and %0d blocks match the model", case_name, expected.size(), expect_block);
    endtask

    // ------------------------------------------------------------------
    // Allocation registers polled while a case runs
    // ------------------------------------------------------------------

    bit     allocation_polling = 1'b0;
    bit     allocation_poller  = 1'b0;
    int     allocation_reads   = 0;

    // WATER_LEVEL and BITS_USED hold the last block allocated, so every read shows the value
    // from before the case or the header fields of one of the case's blocks, moving forward
    // through the blocks and never past one that the allocator cannot have reached. Under a
    // full buffer the allocator runs at most three blocks ahead of the last block received.
    task automatic poll_allocation();
        logic [16:0] water  [$];
        logic [16:0] bits   [$];
        logic [31:0] header [4];
        logic [31:0] value;
        logic [16:0] water_before;
        logic [16:0] bits_before;
        logic [16:0] seen;
        int          water_block;
        int          bits_block;
        int          word;
        int          limit;
        bit          found;

        allocation_reads = 0;

        // header fields of the case's blocks
        word = 0;
        foreach (expected[n]) begin
            if (word < HEADER_LEN)
                header[word] = expected[n][31:0];
            word++;
            if (expected[n][32]) begin
                water.push_back({header[3][15:8], header[1][8:0]});
                bits.push_back(header[2][16:0]);
                word = 0;
            end
        end

        ahb_read(REG_WATER_LEVEL, value);
        water_before = {value[23:16], value[8:0]};
        ahb_read(REG_BITS_USED, value);
        bits_before  = value[16:0];
        water_block  = -1;
        bits_block   = -1;

        while (allocation_polling) begin
            limit = expect_block + 3;
            if (limit > water.size() - 1)
                limit = water.size() - 1;

            ahb_read(REG_WATER_LEVEL, value);
            seen  = {value[23:16], value[8:0]};
            found = seen == (water_block < 0 ? water_before : water[water_block]);
            for (int b = water_block + 1; b <= limit && !found; b++) begin
                if (seen == water[b]) begin
                    water_block = b;
                    found       = 1'b1;
                end
            end
            if (!found)
                fail($sformatf("WATER_LEVEL reads k %0d and M %0d, which no block of the case from block %0d to %0d carries in its header",
                               seen[8:0], seen[16:9], water_block < 0 ? 0 : water_block, limit));

            ahb_read(REG_BITS_USED, value);
            seen  = value[16:0];
            found = seen == (bits_block < 0 ? bits_before : bits[bits_block]);
            for (int b = bits_block + 1; b <= limit && !found; b++) begin
                if (seen == bits[b]) begin
                    bits_block = b;
                    found      = 1'b1;
                end
            end
            if (!found)
                fail($sformatf("BITS_USED reads %0d, which no block of the case from block %0d to %0d carries in its header",
                               seen, bits_block < 0 ? 0 : bits_block, limit));

            allocation_reads += 2;
            checks++;
            repeat (random_range(STREAM_POLL, 0, 6)) hclk_edge();
        end
        allocation_poller = 1'b0;
    endtask

    // Configure, drive and check one case
    task automatic run_case(string name);
        load_case(name);
        configure_core(IRQ_FLUSH_DONE, case_budget, case_line_length);
        arm_compare();
        allocation_polling = 1'b1;
        allocation_poller  = 1'b1;
        fork
            poll_allocation();
        join_none
        drive_stimulus();
        allocation_polling = 1'b0;
        while (allocation_poller)
            hclk_edge();
        $display("case %s: %0d reads of WATER_LEVEL and BITS_USED while the case ran", name, allocation_reads);
        finish_case();
    endtask

    // ==================================================================
    // Tests
    // ==================================================================

    // ------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------

    task automatic test_workload();
        real rate;
        ready_mode = READY_ALWAYS;
        gap_mode   = 0;
        power_on_reset();
        run_case("workload");
        if (window_first < 0 || window_last < 0)
            fail("the workload does not reach block 20");
        rate = real'(WINDOW_END - WINDOW_START + 1) / real'(window_last - window_first + 1);
        $display("sustained window: %0d samples in %0d clk cycles", WINDOW_END - WINDOW_START + 1, window_last - window_first + 1);
        $display("FIGURE samples_per_cycle %0.4f", rate);
        if (rate < 1.0)
            $display("note: the sustained rate is below one sample per cycle");
    endtask

    // ------------------------------------------------------------------
    // One case under stalls and gaps
    // ------------------------------------------------------------------

    task automatic test_case();
        string name;
        string mode;
        if (!$value$plusargs("case=%s", name))
            fail("+case=NAME is missing");
        mode = "always";
        void'($value$plusargs("ready=%s", mode));
        ready_mode = mode == "random" ? READY_RANDOM : mode == "long" ? READY_LONG : READY_ALWAYS;
        if ($test$plusargs("gaps"))
            gap_mode = 1;
        if ($test$plusargs("every_other"))
            gap_mode = 2;
        if ($test$plusargs("flush_mix"))
            flush_mix = 1'b1;
        $display("case %s, code_ready %s, smp_valid gaps %0d, flush variants %0d", name, mode, gap_mode, flush_mix);
        power_on_reset();
        run_case(name);

        // directed phases after the case
        if (name == "flush")
            flush_during_drain();
        if (name == "framing")
            framing_error_before_flush();
    endtask

    // ------------------------------------------------------------------
    // Directed flush phases
    // ------------------------------------------------------------------

    // Lines back to back, one sample a cycle while smp_ready allows
    task automatic stream_lines(int lines, int length, bit line_starts = 1'b1);
        clk_edge();
        for (int n = 0; n < lines * length; n++) begin
            smp_valid      <= 1'b1;
            smp_line_start <= line_starts && (n % length == 0);
            smp_i          <= 8'(random_word(STREAM_TEST));
            smp_q          <= 8'(random_word(STREAM_TEST));
            forever begin
                clk_edge();
                if (rst_n && smp_ready_seen)
                    break;
            end
        end
        smp_valid      <= 1'b0;
        smp_line_start <= 1'b0;
    endtask

    task automatic expect_header(int block, int index, int segments, bit flushed, bit framing_error, string what);
        header_t header;
        if (block >= header_log.size()) begin
            fail($sformatf("%s: only %0d blocks were sent", what, header_log.size()));
            return;
        end
        header = header_log[block];
        if (header[0][15:0] != 16'(index) || header[3][4:0] != 5'(segments) || header[3][5] != flushed || header[3][6] != framing_error)
            fail($sformatf("%s: header words 0 and 3 are %08h and %08h, expected index %0d, r = %0d, flush flag %0d, framing error flag %0d",
                           what, header[0], header[3], index, segments, flushed, framing_error));
        checks++;
    endtask

    // The zero fill of segments 4 to 15 takes 3,072 advances. Segment 15's
    // first zero goes in at fill advance 2,817 and its last coefficient leaves
    // at least 255 + 255 advances later, so the counts restart no sooner than
    // 3,327 cycles after the flush command reaches the core.
    localparam longint DRAIN_MIN_CYCLES = 2817 + 255 + 255;

    // A line start offered during a flush waits until the counts restart, and
    // a second flush written after it is taken flushes the block it opens
    task automatic flush_during_drain();
        longint command_cycle;
        longint taken_cycle;
        int     cycles;
        int     first;

        $display("line start offered during a flush, then a second flush");
        ready_mode   = READY_ALWAYS;
        monitor_mode = MON_PROTOCOL;
        set_budget(1000);
        set_line_length(256);
        set_enable(1'b1);
        first = header_log.size();

        // block 0 and segments 0 to 3 of block 1
        stream_lines(20, 256);
        repeat (20) clk_edge();

        // first flush, then a held line start
        // The line start is offered only once STATUS shows the flush, since a
        // sample taken before the command reaches the core goes in ahead of it.
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        command_cycle = clk_cycles;
        ahb_wait_value(REG_STATUS, 32'h4, 32'h4, 200, "STATUS.flushing after a flush command");
        offer_sample(1'b1, 20000, cycles);
        taken_cycle = clk_cycles;
        if (cycles < 0)
            fail("a line start offered during a flush was not accepted within 20000 cycles");
        else if (taken_cycle - command_cycle < DRAIN_MIN_CYCLES)
            fail($sformatf("a sample was accepted %0d cycles after a flush command, before the flush's zero fill and drain (at least %0d advances) restarted the counts",
                           taken_cycle - command_cycle, DRAIN_MIN_CYCLES));
        $display("line start accepted %0d cycles after the flush command", taken_cycle - command_cycle);

        // second flush 100 ns later
        #100.0;
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        ahb_wait_value(REG_STATUS, 32'h4, 32'h0, 4000, "STATUS.flushing after the second flush");
        ahb_expect(REG_IRQ_STATUS, IRQ_FLUSH_DONE, IRQ_FLUSH_DONE, "IRQ_STATUS.flush_done after the second flush");
        ahb_expect(REG_STATUS, 32'hC, 32'h0, "STATUS.flushing and STATUS.outstanding after the second flush's flush done");

        // the two blocks of the first flush, the line start's block, and nothing later
        repeat (6000) clk_edge();
        if (header_log.size() != first + 3)
            fail($sformatf("%0d blocks were sent for the two flushes, expected 3", header_log.size() - first));
        expect_header(first, 0, 16, 1'b0, 1'b0, "block 0 before the first flush");
        expect_header(first + 1, 1, 4, 1'b1, 1'b0, "block 1, ended by the first flush");
        expect_header(first + 2, 0, 1, 1'b1, 1'b0, "the line start's block, ended by the second flush");
        if (word_in_block != 0)
            fail($sformatf("the output stream stopped at word %0d of a block", word_in_block));
        ahb_write(REG_IRQ_STATUS, IRQ_FLUSH_DONE);
        monitor_mode = MON_OFF;
    endtask

    // Framing errors raised on a block boundary and followed by a flush are
    // charged to no block, since the flush starts none
    task automatic framing_error_before_flush();
        int first;

        $display("framing errors on a block boundary, then a flush");
        ready_mode   = READY_ALWAYS;
        monitor_mode = MON_PROTOCOL;
        set_budget(20000);
        set_line_length(256);
        set_enable(1'b1);
        ahb_write(REG_IRQ_STATUS, IRQ_FRAMING_ERROR | IRQ_FLUSH_DONE);
        first = header_log.size();

        // one block, then three samples with no line open
        stream_lines(16, 256);
        stream_lines(1, 3, 1'b0);
        ahb_wait_value(REG_IRQ_STATUS, IRQ_FRAMING_ERROR, IRQ_FRAMING_ERROR, 200, "IRQ_STATUS.framing_error after samples with no line open");

        // flush on the block boundary
        #2000.0;
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        wait_flush_done();

        // one more block, flushed on its boundary
        stream_lines(16, 256);
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        wait_flush_done();

        if (header_log.size() != first + 2)
            fail($sformatf("%0d blocks were sent, expected 2", header_log.size() - first));
        expect_header(first, 0, 16, 1'b0, 1'b0, "the block before the framing errors");
        expect_header(first + 1, 0, 16, 1'b0, 1'b0, "the first block after a flush that followed framing errors on a block boundary");
        monitor_mode = MON_OFF;
    endtask

    // ------------------------------------------------------------------
    // Each reset alone in mid-traffic, and the first access after each
    // ------------------------------------------------------------------

    // Offers one sample and returns the cycles until it is accepted, or -1 after limit cycles
    task automatic offer_sample(bit line_start, int limit, output int cycles);
        clk_edge();
        smp_valid      <= 1'b1;
        smp_line_start <= line_start;
        smp_i          <= 8'h11;
        smp_q          <= 8'hEE;
        cycles = 0;
        forever begin
            clk_edge();
            cycles++;
            if (rst_n && smp_ready_seen)
                break;
            if (cycles >= limit) begin
                cycles = -1;
                break;
            end
        end
        smp_valid <= 1'b0;
    endtask

    // A flushed partial block checked by its format only
    task automatic flush_unmodelled();
        monitor_mode = MON_PROTOCOL;
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        wait_flush_done();
        monitor_mode = MON_OFF;
    endtask

    // The core's logic first samples at the clk edge after its two-flop reset
    // synchronizer releases, at least 16.7 ns after rst_n rises (interface
    // document, Section 3). A trial releases rst_n just after a clk edge and lets only
    // a given number of clk edges through before clk stops. The second edge
    // comes 15.6 ns after the release, so up to two edges leave the core in
    // reset. hclk then runs alone with a settings write pending, which the
    // fabric sends only to a core that it sees out of reset, and clk then runs
    // alone, so that a copy sent would be taken and raise smp_ready.
    task automatic core_release_trial(int edges, int budget, output bit copy_taken);
        smp_valid <= 1'b0;

        // core reset at its minimum length, all clocks running
        clk_edge();
        rst_n = 1'b0;
        #200.0;

        // a write while the core is in reset waits for its request of a copy
        ahb_write(REG_BUDGET, budget);
        repeat (4) hclk_edge();

        // hclk stopped low
        hclk_running = 1'b0;
        #20.0;
        if (hclk)
            fail("hclk did not stop");

        // release just after a clk edge, then only the given edges
        clk_edge();
        if (edges == 0)
            clk_running = 1'b0;
        rst_n = 1'b1;
        for (int n = 0; n < edges; n++) begin
            @(posedge clk);
            if (n == edges - 1)
                clk_running = 1'b0;
        end
        #(clk_period);
        if (clk)
            fail("clk did not stop");

        // the fabric alone
        hclk_running = 1'b1;
        repeat (20) @(posedge hclk);
        hclk_running = 1'b0;
        #20.0;

        // the core alone
        clk_running = 1'b1;
        copy_taken  = 1'b0;
        repeat (60) begin
            @(negedge clk);
            if (smp_ready)
                copy_taken = 1'b1;
        end

        // both again: the core asks for a copy and gets the written budget
        hclk_running = 1'b1;
        ahb_wait_value(REG_STATUS, 32'h3, 32'h3, 200, $sformatf("STATUS after a core release trial of %0d clk edges", edges));
        ahb_expect(REG_BUDGET, 32'h1FFFF, budget, "BUDGET written while rst_n was asserted");
    endtask

    task automatic test_core_release();
        int    edges [5];
        bit    taken;
        string outcome;

        edges = '{40, 0, 1, 2, 3};
        $display("core reset release counted in clk edges");
        foreach (edges[n]) begin
            core_release_trial(edges[n], 3000 + 100 * n, taken);
            outcome = taken ? "taken" : "not taken";
            $display("rst_n released with %0d clk edges before clk stopped: copy %s", edges[n], outcome);

            // the check first shows that a copy can be seen at all
            if (edges[n] >= 24 && !taken)
                fail($sformatf("no copy was taken after rst_n was released with %0d clk edges, then hclk alone, then clk alone", edges[n]));
            if (edges[n] <= 2 && taken)
                fail($sformatf("the core left reset within %0d clk edges of rst_n rising, before its two-flop synchronizer released it", edges[n]));
            checks++;
        end
    endtask

    task automatic test_resets();
        int          cycles;
        logic [31:0] value;

        ready_mode = READY_ALWAYS;
        power_on_reset();

        // rst_n alone in mid-traffic, with the fabric still enabled
        $display("rst_n alone in mid-traffic");
        load_case("short");
        configure_core(IRQ_FLUSH_DONE, case_budget, case_line_length);
        arm_compare();
        fork
            drive_stimulus();
        join_none
        while (samples_accepted < 5000)
            clk_edge();
        stop_stimulus = 1'b1;
        hold_sample(1'b1, 1'b1);
        #(real'(random_range(STREAM_TEST, 0, 80)) / 10.0);
        monitor_mode  = MON_OFF;
        pulse_rst_n();
        while (!stimulus_done)
            clk_edge();
        stop_stimulus = 1'b0;

        // a sample offered from the first cycle after the release waits for the copy
        offer_sample(1'b1, 2000, cycles);
        if (cycles < 0)
            fail("after rst_n alone, a sample is not accepted although the fabric holds enable");
        if (cycles < 3)
            fail($sformatf("a sample was accepted %0d cycles after rst_n rose, before its two-flop synchronizer", cycles));
        ahb_wait_value(REG_STATUS, 32'h3, 32'h3, 200, "STATUS after rst_n alone and a new copy");
        ahb_expect(REG_BUDGET, 32'h1FFFF, case_budget, "BUDGET applied after rst_n alone");
        ahb_expect(REG_LINE_LENGTH, 32'hFFFF, case_line_length, "LINE_LENGTH applied after rst_n alone");
        $display("first sample after rst_n accepted %0d cycles after the release", cycles);
        flush_unmodelled();

        // rst_n alone while disabled: no sample until enable is written
        $display("rst_n alone while disabled");
        set_enable(1'b0);
        hold_sample(1'b1, 1'b1);
        pulse_rst_n();
        offer_sample(1'b1, 1500, cycles);
        if (cycles >= 0)
            fail("after rst_n alone with enable clear, a sample was accepted");
        ahb_expect(REG_STATUS, 32'h3, 32'h2, "STATUS after rst_n alone with enable clear");
        fork
            offer_sample(1'b1, 4000, cycles);
            ahb_write(REG_CONTROL, CONTROL_ENABLE);
        join
        if (cycles < 0)
            fail("no sample accepted after enable was written");
        flush_unmodelled();

        // trst_n alone in mid-traffic leaves the data path alone
        $display("trst_n alone in mid-traffic");
        pulse_rst_n();
        load_case("short");
        configure_core(IRQ_FLUSH_DONE, case_budget, case_line_length);
        arm_compare();
        fork
            drive_stimulus();
        join_none
        while (samples_accepted < 3000)
            clk_edge();
        tap_reset();
        tap_instruction(IR_BYPASS);
        pulse_trst_n();
        tap_clock(1'b0, 1'b0, value[0]);
        tap_expect_idcode("first TAP access after trst_n");
        while (!stimulus_done)
            clk_edge();
        finish_case();

        // hresetn alone in mid-traffic: the core keeps running, disabled until a copy of the reset values arrives
        $display("hresetn alone in mid-traffic");
        load_case("short");
        configure_core(IRQ_FLUSH_DONE, case_budget, case_line_length);
        arm_compare();
        fork
            drive_stimulus();
        join_none
        while (samples_accepted < 5200)
            clk_edge();
        #(real'(random_range(STREAM_TEST, 0, 190)) / 10.0);
        hresetn = 1'b0;

        // transfers during the reset have no effect
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h7));
        ahb_queue.push_back(transfer(1'b1, REG_BUDGET, 32'd77));
        ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE));
        ahb_run();
        repeat (3) hclk_edge();
        accept_reason    = "after hresetn rose and before enable was written again";

        // write and read back-to-back in the first cycle after the release
        hresetn <= 1'b1;
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h5));
        ahb_queue.push_back(transfer(1'b0, REG_IRQ_ENABLE));
        ahb_run();
        accept_forbidden = 1'b1;
        if (ahb_queue[1].read_data[2:0] != 3'h5)
            fail($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %08h, expected 5", ahb_queue[1].read_data));
        ahb_wait_value(REG_STATUS, 32'h3, 32'h2, 200, "STATUS after hresetn alone (copy of the reset values, disabled)");
        ahb_expect(REG_BUDGET, 32'h1FFFF, BUDGET_RESET, "BUDGET applied after hresetn alone");
        ahb_expect(REG_LINE_LENGTH, 32'hFFFF, LINE_RESET, "LINE_LENGTH applied after hresetn alone");
        ahb_expect(REG_CONTROL, 32'h7, 32'h0, "CONTROL after hresetn alone");
        repeat (100) clk_edge();

        // the interrupted case then completes as the model predicts
        irq_enable_value = IRQ_FLUSH_DONE;
        ahb_write(REG_IRQ_ENABLE, IRQ_FLUSH_DONE);
        set_budget(case_budget);
        set_line_length(case_line_length);
        accept_forbidden = 1'b0;
        set_enable(1'b1);
        while (!stimulus_done)
            clk_edge();
        finish_case(1'b0);

        // the release of rst_n alone, counted in clk edges
        test_core_release();
    endtask

    // ------------------------------------------------------------------
    // Resets from a random state, together, in both boot orders, and swept over transfers
    // ------------------------------------------------------------------

    // Random pins with every reset released, nothing judged
    task automatic scramble(int cycles);
        for (int n = 0; n < cycles; n++) begin
            hclk_edge();
            hsel           <= random_word(STREAM_START) % 2;
            haddr          <= {6'd0, 4'(random_word(STREAM_START) % 10), 2'b00};
            htrans         <= 2'(random_word(STREAM_START));
            hwrite         <= random_word(STREAM_START) % 2;
            hsize          <= HSIZE_WORD;
            hwdata         <= random_word(STREAM_START);
            smp_valid      <= random_word(STREAM_START) % 2;
            smp_line_start <= random_word(STREAM_START) % 2;
            smp_i          <= 8'(random_word(STREAM_START));
            smp_q          <= 8'(random_word(STREAM_START));
            tms            <= random_word(STREAM_START) % 2;
            tdi            <= random_word(STREAM_START) % 2;
        end
        hsel      <= 1'b0;
        htrans    <= HTRANS_IDLE;
        smp_valid <= 1'b0;
        tms       <= 1'b1;
    endtask

    task automatic check_reset_values(string what);
        ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
        ahb_wait_value(REG_STATUS, 32'h2, 32'h2, 200, {what, ": STATUS.copy"});
        ahb_expect(REG_STATUS, 32'h3F, 32'h02, {what, ": STATUS"});
        ahb_expect(REG_CONTROL, 32'h7, 32'h0, {what, ": CONTROL"});
        ahb_expect(REG_BUDGET, 32'h1FFFF, BUDGET_RESET, {what, ": BUDGET"});
        ahb_expect(REG_LINE_LENGTH, 32'hFFFF, LINE_RESET, {what, ": LINE_LENGTH"});
        ahb_expect(REG_IRQ_ENABLE, 32'h7, 32'h0, {what, ": IRQ_ENABLE"});
        ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h0, {what, ": IRQ_STATUS"});
        ahb_expect(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": BLOCK_COUNT"});
        ahb_expect(REG_WATER_LEVEL, 32'h00FF_01FF, 32'h0, {what, ": WATER_LEVEL"});
        ahb_expect(REG_BITS_USED, 32'h1FFFF, 32'h0, {what, ": BITS_USED"});
        if (irq)
            fail({what, ": irq is high after reset"});
    endtask

    // The MBIST status register's first 32 bits
    task automatic mbist_poll(output logic [31:0] status);
        logic [323:0] captured;
        tap_instruction(IR_MBIST_STATUS);
        tap_data(32, '0, captured);
        status = captured[31:0];
    endtask

    task automatic test_reset_sweep();
        int          cycles;
        int          value;
        logic [31:0] status;
        bit          started [16];

        ready_mode = READY_ALWAYS;

        // random start: no reset yet, pins toggling
        scramble(100);

        // all three together at their minimum lengths
        $display("all resets together at their minimum lengths");
        #(real'(random_range(STREAM_TEST, 0, 200)) / 10.0);
        hold_sample(1'b1, 1'b1);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        trst_n  = 1'b0;
        tms     = 1'b1;
        core_armed = 1'b1;
        fork
            begin
                #100.0;
                rst_n = 1'b1;
            end
            begin
                #60.0;
                hclk_edge();
                hresetn <= 1'b1;
            end
            begin
                #100.0;
                trst_n = 1'b1;
                repeat (2) @(posedge tck);
                tap_clock(1'b0, 1'b0, status[0]);
                tap_expect_idcode("first TAP access after all resets");
            end
            begin
                #20.0;
                hclk_edge();
                ahb_armed = 1'b1;
            end
        join
        accept_reason    = "after all resets while enable is clear";
        accept_forbidden = 1'b1;
        check_reset_values("after all resets");
        repeat (200) clk_edge();
        accept_forbidden = 1'b0;
        hold_sample(1'b0, 1'b0);

        // hresetn released first: writes while the core is held in reset reach it at its release
        $display("boot order: hresetn released first");
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #60.0;
        hclk_edge();
        hresetn <= 1'b1;
        ahb_write(REG_BUDGET, 32'd7777);
        ahb_write(REG_LINE_LENGTH, 32'd512);
        ahb_write(REG_CONTROL, CONTROL_ENABLE);
        repeat (10) hclk_edge();
        ahb_expect(REG_STATUS, 32'h2, 32'h0, "STATUS.copy while rst_n is held");
        #1000.0;
        rst_n = 1'b1;
        ahb_wait_value(REG_STATUS, 32'h3, 32'h3, 200, "STATUS after rst_n released last");
        ahb_expect(REG_BUDGET, 32'h1FFFF, 32'd7777, "BUDGET applied after rst_n released last");
        ahb_expect(REG_LINE_LENGTH, 32'hFFFF, 32'd512, "LINE_LENGTH applied after rst_n released last");
        ahb_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL.enable applied after rst_n released last");

        // rst_n released first: the core waits with no copy, then takes the reset values
        $display("boot order: rst_n released first");
        hold_sample(1'b1, 1'b0);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #100.0;
        rst_n = 1'b1;
        accept_reason    = "while the core has no configuration copy or is disabled";
        accept_forbidden = 1'b1;
        #1500.0;
        hclk_edge();
        hresetn <= 1'b1;
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, IRQ_FRAMING_ERROR));
        ahb_queue.push_back(transfer(1'b0, REG_IRQ_ENABLE));
        ahb_run();
        if (ahb_queue[1].read_data[2:0] != IRQ_FRAMING_ERROR[2:0])
            fail($sformatf("IRQ_ENABLE written in the first cycle after hresetn reads %08h", ahb_queue[1].read_data));
        ahb_wait_value(REG_STATUS, 32'h3, 32'h2, 200, "STATUS after rst_n released first");
        repeat (200) clk_edge();
        accept_forbidden = 1'b0;
        fork
            offer_sample(1'b0, 4000, cycles);
            ahb_write(REG_CONTROL, CONTROL_ENABLE);
        join
        if (cycles < 0)
            fail("no sample accepted after enable in the rst_n-first boot order");
        ahb_wait_value(REG_IRQ_STATUS, IRQ_FRAMING_ERROR, IRQ_FRAMING_ERROR, 200,
                       "IRQ_STATUS.framing_error after a sample with no line open");

        // rst_n swept over a configuration transfer
        $display("rst_n swept over a configuration transfer");
        for (int d = 0; d < 16; d++) begin
            value = 1000 + 37 * d;
            hclk_edge();
            ahb_write(REG_BUDGET, value);
            repeat (d) clk_edge();
            #(real'(random_range(STREAM_TEST, 0, 80)) / 10.0);
            pulse_rst_n();
            ahb_wait_value(REG_STATUS, 32'h3, 32'h3, 200, $sformatf("STATUS after rst_n %0d cycles into a transfer", d));
            ahb_expect(REG_BUDGET, 32'h1FFFF, value, $sformatf("BUDGET after rst_n %0d cycles into a transfer", d));
            ahb_expect(REG_LINE_LENGTH, 32'hFFFF, LINE_RESET, $sformatf("LINE_LENGTH after rst_n %0d cycles into a transfer", d));
        end

        // hresetn swept over a configuration transfer
        $display("hresetn swept over a configuration transfer");
        hold_sample(1'b1, 1'b0);
        for (int d = 0; d < 16; d++) begin
            ahb_write(REG_CONTROL, CONTROL_ENABLE);
            ahb_wait_value(REG_STATUS, 32'h3, 32'h3, 200, "STATUS before an hresetn sweep step");
            value = 2000 + 53 * d;
            hclk_edge();
            ahb_write(REG_BUDGET, value);
            repeat (d) clk_edge();
            #(real'(random_range(STREAM_TEST, 0, 80)) / 10.0);
            pulse_hresetn();
            accept_reason    = $sformatf("after hresetn %0d cycles into a transfer", d);
            accept_forbidden = 1'b1;
            ahb_wait_value(REG_STATUS, 32'h3, 32'h2, 200, $sformatf("STATUS after hresetn %0d cycles into a transfer", d));
            ahb_expect(REG_BUDGET, 32'h1FFFF, BUDGET_RESET, $sformatf("BUDGET after hresetn %0d cycles into a transfer", d));
            ahb_expect(REG_LINE_LENGTH, 32'hFFFF, LINE_RESET, $sformatf("LINE_LENGTH after hresetn %0d cycles into a transfer", d));
            repeat (50) clk_edge();
            accept_forbidden = 1'b0;
        end
        hold_sample(1'b0, 1'b0);

        // trst_n swept over a BIST command handshake, in steps of half a clk cycle from Update-DR
        $display("trst_n swept over a BIST command handshake");
        for (int d = 0; d < 16; d++) begin
            tap_instruction(IR_MBIST_CMD);
            tap_to_shift(1'b0);
            begin
                logic [323:0] captured;
                tap_shift(CMD_LENGTH, {317'd0, 7'b1_0_0_0101}, captured);
            end
            #(real'(d) * clk_period / 2.0);
            trst_n = 1'b0;
            @(negedge tck);
            tms <= 1'b1;
            repeat (2) @(negedge tck);
            trst_n = 1'b1;
            repeat (2) @(posedge tck);
            tap_clock(1'b0, 1'b0, status[0]);
            mbist_poll(status);
            while (status[2] || status[0]) begin
                repeat (20) @(posedge tck);
                mbist_poll(status);
            end
            started[d] = status[1];
            if (status[1] && status[22:8] != 15'h0020)
                fail($sformatf("MAP_0 run after trst_n %0.1f ns after Update-DR reports pass vector %04h", d * clk_period / 2.0, status[22:8]));
            if (d > 0 && started[d - 1] && !started[d])
                fail($sformatf("a BIST command started with trst_n %0.1f ns after Update-DR but not %0.1f ns after it",
                               (d - 1) * clk_period / 2.0, d * clk_period / 2.0));
            $display("trst_n %0.1f ns after Update-DR: run %s", d * clk_period / 2.0, status[1] ? "started" : "dropped");

            // done stays high from the earlier run, so a dropped command is told apart by clearing it first
            pulse_rst_n();
            repeat (40) @(posedge tck);
        end
        if (!started[15])
            fail("a BIST command 60 ns before trst_n never started");

        $display("rst_n swept over a BIST command handshake");
        for (int d = 0; d < 10; d++) begin
            tap_instruction(IR_MBIST_CMD);
            tap_to_shift(1'b0);
            begin
                logic [323:0] captured;
                tap_shift(CMD_LENGTH, {317'd0, 7'b1_0_0_0110}, captured);
            end
            repeat (d) @(posedge tck);
            pulse_rst_n();
            repeat (40) @(posedge tck);
            mbist_poll(status);
            if (status[0] || status[1] || status[2])
                fail($sformatf("BIST status %08h after rst_n %0d tck cycles into a command: a run started or survived the core reset",
                               status, d));
            ahb_expect(REG_STATUS, 32'h20, 32'h0, "STATUS.bist after a core reset during a BIST command");
        end

        // the data path then matches the model
        pulse_rst_n();
        repeat (20) clk_edge();
        run_case("short");
    endtask

    // ------------------------------------------------------------------
    // AHB registers and colliding requests
    // ------------------------------------------------------------------

    task automatic snapshot(output logic [31:0] values [10]);
        for (int r = 0; r < 10; r++)
            ahb_read(12'(4 * r), values[r]);
    endtask

    task automatic compare_snapshot(logic [31:0] saved [10], string what);
        logic [31:0] after [10];
        snapshot(after);
        for (int r = 0; r < 10; r++) begin
            if (after[r] !== saved[r])
                fail($sformatf("%s changed register %03h from %08h to %08h", what, 4 * r, saved[r], after[r]));
        end
        checks++;
    endtask

    task automatic test_ahb();
        logic [31:0] value;
        logic [31:0] saved [10];
        int          cycles;
        int          rises;
        bit          final_set [14];
        bit          rose [14];
        int          blocks_before;
        logic [11:0] unused_addresses [6];

        unused_addresses = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
        ready_mode = READY_ALWAYS;
        power_on_reset();

        // reset values
        $display("reset values");
        check_reset_values("after reset");

        // read and write
        $display("read and write");
        ahb_write(REG_IRQ_ENABLE, 32'h7);
        ahb_expect(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
        ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFA);
        ahb_expect(REG_IRQ_ENABLE, 32'h7, 32'h2, "IRQ_ENABLE");
        ahb_write(REG_IRQ_ENABLE, 32'h0);
        ahb_expect(REG_IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE");
        set_budget(12345);
        set_budget(0);
        set_budget(65536);
        ahb_write(REG_BUDGET, 32'd4096);
        ahb_wait_value(REG_BUDGET, 32'h1FFFF, 32'd4096, 200, "BUDGET");
        ahb_write(REG_BUDGET, 32'd70000);
        ahb_wait_value(REG_BUDGET, 32'h1FFFF, 32'd65536, 200, "BUDGET of 70000 stored as 65536");
        ahb_write(REG_BUDGET, 32'h1FFFF);
        ahb_wait_value(REG_BUDGET, 32'h1FFFF, 32'd65536, 200, "BUDGET of 131071 stored as 65536");
        set_line_length(1000);
        set_line_length(0);
        set_line_length(65535);
        set_line_length(256);
        set_enable(1'b1);
        set_enable(1'b0);
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
        ahb_wait_value(REG_CONTROL, 32'h7, 32'h1, 200, "CONTROL.clear reads 0");

        // read-only registers ignore writes
        $display("read-only registers");
        snapshot(saved);
        ahb_write(REG_ID, 32'hFFFF_FFFF);
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        ahb_write(REG_BLOCK_COUNT, 32'hFFFF_FFFF);
        ahb_write(REG_WATER_LEVEL, 32'hFFFF_FFFF);
        ahb_write(REG_BITS_USED, 32'hFFFF_FFFF);
        compare_snapshot(saved, "a write to a read-only register");

        // unused addresses
        $display("unused addresses");
        foreach (unused_addresses[n]) begin
            ahb_write(unused_addresses[n], 32'hFFFF_FFFF);
            ahb_expect(unused_addresses[n], 32'hFFFF_FFFF, 32'h0, "an unused address");
        end
        compare_snapshot(saved, "a write to an unused address");

        // other sizes get ERROR and no effect
        $display("ERROR responses");
        ahb_write(REG_IRQ_ENABLE, 32'h7, HSIZE_BYTE);
        ahb_write(REG_BUDGET, 32'd100, HSIZE_HALF);
        ahb_write(REG_LINE_LENGTH, 32'd100, HSIZE_DOUBLE);
        ahb_write(REG_CONTROL, CONTROL_FLUSH | CONTROL_ENABLE, HSIZE_BYTE);
        ahb_read(REG_ID, value, HSIZE_BYTE);
        ahb_read(REG_STATUS, value, HSIZE_HALF);
        repeat (50) hclk_edge();
        compare_snapshot(saved, "a byte, halfword or doubleword transfer");

        // IDLE and BUSY with hsel, and NONSEQ without hsel
        $display("IDLE, BUSY and unselected transfers");
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h7, HSIZE_WORD, HTRANS_IDLE));
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h7, HSIZE_WORD, HTRANS_BUSY));
        ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE, HSIZE_WORD, HTRANS_IDLE));
        ahb_run();
        hclk_edge();
        hsel   <= 1'b0;
        haddr  <= REG_IRQ_ENABLE;
        htrans <= HTRANS_NONSEQ;
        hwrite <= 1'b1;
        hsize  <= HSIZE_WORD;
        hclk_edge();
        hwdata <= 32'h7;
        htrans <= HTRANS_IDLE;
        hclk_edge();
        hwrite <= 1'b0;
        repeat (20) hclk_edge();
        compare_snapshot(saved, "an IDLE, BUSY or unselected transfer");

        // an address phase held by another slave's wait state is taken once HREADY is high
        $display("address phase held by HREADY");
        hclk_edge();
        hready_hold <= 1'b1;
        hsel        <= 1'b1;
        haddr       <= REG_IRQ_ENABLE;
        htrans      <= HTRANS_NONSEQ;
        hwrite      <= 1'b1;
        hsize       <= HSIZE_WORD;
        hwdata      <= 32'h6;
        repeat (3) hclk_edge();
        hready_hold <= 1'b0;
        hclk_edge();
        hsel   <= 1'b0;
        htrans <= HTRANS_IDLE;
        hwdata <= 32'h3;
        hclk_edge();
        hwrite <= 1'b0;
        ahb_expect(REG_IRQ_ENABLE, 32'h7, 32'h3, "IRQ_ENABLE written after an address phase held by HREADY");
        ahb_write(REG_IRQ_ENABLE, 32'h0);

        // back-to-back transfers
        $display("back-to-back transfers");
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h5));
        ahb_queue.push_back(transfer(1'b0, REG_IRQ_ENABLE));
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h2));
        ahb_queue.push_back(transfer(1'b0, REG_IRQ_ENABLE));
        ahb_queue.push_back(transfer(1'b0, REG_ID));
        ahb_queue.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h0));
        ahb_queue.push_back(transfer(1'b0, REG_IRQ_ENABLE));
        ahb_queue.push_back(transfer(1'b0, 12'h030));
        ahb_run();
        if (ahb_queue[1].read_data[2:0] != 3'h5 || ahb_queue[3].read_data[2:0] != 3'h2
            || ahb_queue[4].read_data != ID_VALUE || ahb_queue[6].read_data[2:0] != 3'h0 || ahb_queue[7].read_data != 32'h0)
            fail($sformatf("back-to-back reads returned %08h %08h %08h %08h %08h, expected 5, 2, %08h, 0, 0",
                           ahb_queue[1].read_data, ahb_queue[3].read_data, ahb_queue[4].read_data,
                           ahb_queue[6].read_data, ahb_queue[7].read_data, ID_VALUE));
        checks++;

        // W1C and events: framing error from a sample with no line open, flush done from an empty flush
        $display("W1C behaviour");
        set_enable(1'b1);
        offer_sample(1'b0, 100, cycles);
        if (cycles < 0)
            fail("a sample with no line open was not accepted");
        ahb_wait_value(REG_IRQ_STATUS, IRQ_FRAMING_ERROR, IRQ_FRAMING_ERROR, 100, "IRQ_STATUS.framing_error after a sample with no line open");
        ahb_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.framing_error after a sample with no line open");
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH);
        ahb_wait_value(REG_IRQ_STATUS, IRQ_FLUSH_DONE, IRQ_FLUSH_DONE, 100, "IRQ_STATUS.flush_done after a flush with nothing outstanding");
        if (irq)
            fail("irq is high with IRQ_ENABLE clear");
        ahb_write(REG_IRQ_ENABLE, IRQ_FRAMING_ERROR);
        repeat (2) hclk_edge();
        if (!irq)
            fail("irq is low with IRQ_STATUS.framing_error and its enable set");
        ahb_write(REG_IRQ_STATUS, 32'h0);
        ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h6, "IRQ_STATUS after writing zero");
        ahb_write(REG_IRQ_STATUS, IRQ_BLOCK_DONE);
        ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h6, "IRQ_STATUS after writing one to a clear bit");
        ahb_write(REG_IRQ_STATUS, IRQ_FRAMING_ERROR);
        ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after clearing framing_error");
        repeat (2) hclk_edge();
        if (irq)
            fail("irq stays high after its status bit was cleared");
        ahb_write(REG_IRQ_STATUS, IRQ_FLUSH_DONE);
        ahb_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing flush_done");
        ahb_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.framing_error is sticky");
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
        ahb_wait_value(REG_STATUS, 32'h10, 32'h0, 100, "STATUS.framing_error after CONTROL.clear");

        // a W1C write swept over the cycle in which a new event sets the same bit: the event must never be lost
        $display("IRQ_STATUS W1C write against a new framing error event");
        ahb_write(REG_IRQ_ENABLE, IRQ_FRAMING_ERROR);
        for (int d = 0; d < 14; d++) begin
            ahb_write(REG_IRQ_STATUS, IRQ_FRAMING_ERROR);
            repeat (4) hclk_edge();
            if (irq)
                fail("irq is high after IRQ_STATUS was cleared");
            rises = irq_rises;
            hclk_edge();
            fork
                offer_sample(1'b0, 100, cycles);
                begin
                    repeat (d) hclk_edge();
                    ahb_write(REG_IRQ_STATUS, IRQ_FRAMING_ERROR);
                    repeat (12) hclk_edge();
                end
            join
            ahb_read(REG_IRQ_STATUS, value);
            final_set[d] = value[1];
            rose[d]      = irq_rises != rises;
            if (final_set[d] != irq)
                fail($sformatf("irq=%0d while IRQ_STATUS.framing_error=%0d", irq, final_set[d]));
            if (!rose[d] && !final_set[d])
                fail($sformatf("a framing error event was lost against a W1C write %0d cycles later", d));
            $display("W1C write %0d cycles after the event's sample: irq rose %0d, bit left %0d", d, rose[d], final_set[d]);
        end
        if (!final_set[0] || final_set[13])
            fail("the W1C sweep did not span the event");
        for (int d = 1; d < 14; d++) begin
            if (final_set[d] && !final_set[d - 1])
                fail("the W1C sweep outcome is not monotonic in the write time");
        end
        ahb_write(REG_IRQ_STATUS, 32'h7);
        ahb_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);

        // two flushes back to back join, and send one flushed block
        $display("two flushes back to back");
        monitor_mode  = MON_PROTOCOL;
        blocks_before = blocks_seen;
        irq_enable_value = IRQ_FLUSH_DONE;
        ahb_write(REG_IRQ_ENABLE, IRQ_FLUSH_DONE);
        for (int n = 0; n < 10; n++)
            offer_sample(n == 0, 100, cycles);
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH));
        ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH));
        ahb_run();
        wait_flush_done();
        repeat (6000) clk_edge();
        ahb_expect(REG_IRQ_STATUS, IRQ_FLUSH_DONE, 32'h0, "IRQ_STATUS.flush_done after two joined flushes");
        if (blocks_seen != blocks_before + 1)
            fail($sformatf("two flushes back to back sent %0d blocks, expected 1", blocks_seen - blocks_before));
        if (last_header[3][4:0] != 5'd1 || !last_header[3][5])
            fail($sformatf("the flushed block's header word 3 is %08h, expected r = 1 and the flush flag", last_header[3]));
        ahb_expect(REG_BLOCK_COUNT, 32'hFFFF_FFFF, blocks_seen, "BLOCK_COUNT after a flushed block");
        ahb_expect(REG_WATER_LEVEL, 32'h00FF_01FF, {8'd0, last_header[3][15:8], 7'd0, last_header[1][8:0]}, "WATER_LEVEL");
        ahb_expect(REG_BITS_USED, 32'h1FFFF, {15'd0, last_header[2][16:0]}, "BITS_USED");
        ahb_expect(REG_IRQ_STATUS, IRQ_BLOCK_DONE, IRQ_BLOCK_DONE, "IRQ_STATUS.block_done");

        // enable cleared while a flush is in progress: the flush completes
        $display("enable cleared while a flush is in progress");
        blocks_before = blocks_seen;
        for (int n = 0; n < 10; n++)
            offer_sample(n == 0, 100, cycles);
        ahb_queue.delete();
        ahb_queue.push_back(transfer(1'b1, REG_CONTROL, CONTROL_ENABLE | CONTROL_FLUSH));
        ahb_queue.push_back(transfer(1'b1, REG_CONTROL, 32'h0));
        ahb_run();
        ahb_wait_value(REG_STATUS, 32'h5, 32'h4, 200, "STATUS with enable cleared while the flush runs");
        wait_flush_done();
        if (blocks_seen != blocks_before + 1)
            fail("a flush with enable cleared did not send its block");
        ahb_expect(REG_STATUS, 32'h1, 32'h0, "STATUS.enabled after the flush");
        monitor_mode = MON_OFF;
    endtask

    // ------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------

    task automatic check_models();
        for (int m = 0; m < MACRO_COUNT; m++) begin
            if (tbaq_tb_fault_pkg::macro_instances[m] != 1)
                fail($sformatf("%0d SRAM model instances identify as %s, expected 1",
                               tbaq_tb_fault_pkg::macro_instances[m], MACRO_LABELS[m]));
        end
    endtask

    task automatic mbist_command(logic [6:0] command);
        logic [323:0] captured;
        tap_instruction(IR_MBIST_CMD);
        tap_data(CMD_LENGTH, {317'd0, command}, captured);
    endtask

    // Called after a start: the first capture never shows done, and no capture
    // shows results while done is low
    task automatic mbist_wait(output logic [323:0] status);
        logic [323:0] captured;
        int           polls;
        tap_instruction(IR_MBIST_STATUS);
        polls = 0;
        forever begin
            tap_data(32, '0, captured);
            if (polls == 0 && captured[1])
                fail($sformatf("the first MBIST_STATUS capture after a start shows done (%08h)", captured[31:0]));
            if (!captured[1] && captured[31:3] != '0)
                fail($sformatf("MBIST_STATUS shows results while done is low (%08h)", captured[31:0]));
            checks++;
            if (captured[1] && !captured[2])
                break;
            polls++;
            if (polls > 2000)
                fail("the BIST run does not finish");
        end
        if (captured[0])
            fail("MBIST_STATUS shows busy and done together");
        tap_data(STATUS_LENGTH, '0, status);
    endtask

    task automatic print_macro(int macro, logic [323:0] status, bit detail);
        string text;
        text = $sformatf("MBIST macro %s %s", MACRO_LABELS[macro], status[8 + macro] ? "pass" : "fail");
        if (detail) begin
            text = {text, $sformatf(" march_a=%0d march_b=%0d cross=%0d lines:", status[23], status[24], status[25])};
            for (int port = 0; port < 2; port++) begin
                for (int field = 0; field < MAP_FIELDS; field++) begin
                    logic [1:0] code;
                    code = status[(port ? MAP_B_BASE : MAP_A_BASE) + 2 * field +: 2];
                    if (code != LINE_OK)
                        text = {text, $sformatf(" %s:%s=%s", port ? "B" : "A", field_name(macro, field), code_name(field, code))};
                end
            end
        end
        $display("%s", text);
    endtask

    task automatic test_mbist();
        logic [323:0] captured;
        logic [323:0] status;
        logic [31:0]  value;
        int           cycles;
        logic [3:0]   bypass_codes [2];

        bypass_codes = '{IR_BYPASS, 4'b0101};
        ready_mode = READY_ALWAYS;
        power_on_reset();
        check_models();

        // IDCODE from Test-Logic-Reset, then by instruction
        $display("IDCODE and BYPASS");
        tap_reset();
        tap_expect_idcode("IDCODE after Test-Logic-Reset");
        tap_instruction(IR_IDCODE);
        tap_expect_idcode("IDCODE instruction");

        // BYPASS, and an unlisted code, give one bit that captures 0
        foreach (bypass_codes[n]) begin
            tap_instruction(bypass_codes[n]);
            tap_data(12, {312'd0, 12'b1011_0110_1101}, captured);
            if (captured[11:0] !== {11'b011_0110_1101, 1'b0})
                fail($sformatf("BYPASS path returns %03h for 1011_0110_1101, expected %03h", captured[11:0], {11'b011_0110_1101, 1'b0}));
            checks++;
        end

        // MBIST_CMD loads without start, and reads back; macro 15 alone is ignored
        mbist_command(7'b0_0_0_0101);
        tap_data(CMD_LENGTH, {317'd0, 7'b0_0_0_0000}, captured);
        if (captured[6:0] !== 7'b0_0_0_0101)
            fail($sformatf("MBIST_CMD reads back %07b after loading 0000101", captured[6:0]));
        mbist_command(7'b1_0_0_1111);
        tap_data(CMD_LENGTH, {317'd0, 7'b0_0_0_0000}, captured);
        if (captured[6:0] !== 7'b0_0_0_0000)
            fail($sformatf("MBIST_CMD reads back %07b after a start of macro 15 alone, which must be ignored, expected 0000000", captured[6:0]));
        checks++;

        // a partial block that the BIST must clear
        $display("partial block before the BIST");
        load_case("short");
        configure_core(IRQ_FLUSH_DONE, case_budget, case_line_length);
        for (int n = 0; n < 1000; n++)
            offer_sample(n % 256 == 0, 100, cycles);

        // all 15 macros
        $display("BIST of all 15 macros");
        mbist_command(7'b1_0_1_0000);
        ahb_wait_value(REG_STATUS, 32'h20, 32'h20, 200, "STATUS.bist while the BIST runs");

        // functional ports stay idle while the BIST owns the macros
        accept_reason    = "while the BIST owns the macros";
        accept_forbidden = 1'b1;
        hold_sample(1'b1, 1'b1);
        for (int n = 0; n < 4000; n++) begin
            clk_edge();
            if (code_valid)
                fail("code_valid is high while the BIST owns the macros");
        end
        ahb_expect(REG_STATUS, 32'h2D, 32'h21, "STATUS while the BIST runs");
        hold_sample(1'b0, 1'b0);
        accept_forbidden = 1'b0;

        mbist_wait(status);
        ahb_expect(REG_STATUS, 32'h20, 32'h0, "STATUS.bist after the BIST");
        for (int m = 0; m < MACRO_COUNT; m++)
            print_macro(m, status, m == MACRO_COUNT - 1);
        if (status[22:8] !== 15'h7FFF)
            fail($sformatf("BIST pass vector %04h, expected 7fff", status[22:8]));
        if (status[7:4] != 4'd14 || status[26:23] != 4'd0 || status[323:32] != '0)
            fail($sformatf("BIST status of the last macro: macro %0d, flags %04b, line map not clear", status[7:4], status[26:23]));
        checks++;

        // the data path starts clean
        $display("short case after the BIST");
        repeat (100) clk_edge();
        run_case("short");

        mbist_clears_held_codes();
        mbist_capture_at_core_reset();
    endtask

    // Codes that wait in the data path when a BIST starts are discarded.
    // code_ready stays low from before the block's first word until after the
    // run, so a word that the run failed to clear is still offered when the
    // port is checked.
    task automatic mbist_clears_held_codes();
        logic [323:0] status;
        int           cycles;

        $display("block held at the code port during a BIST");
        ready_mode   = READY_LOW;
        monitor_mode = MON_OFF;
        set_line_length(256);

        // block 0 and two segments of block 1
        stream_lines(18, 256);

        // first header word offered, code FIFO and quantizer full
        cycles = 0;
        while (!code_valid_seen && cycles < 4000) begin
            clk_edge();
            cycles++;
        end
        repeat (64) clk_edge();
        if (!code_valid_seen || code_data_seen[31:16] != SYNC_WORD)
            fail($sformatf("the block held before the BIST does not offer its first header word (code_valid %0d, code_data %08h)",
                           code_valid_seen, code_data_seen));
        $display("header word %08h held at the code port while the quantizer waits", code_data_seen);
        checks++;

        // MAP_1 alone
        bist_may_clear = 1'b1;
        mbist_command(7'b1_0_0_0110);
        ahb_wait_value(REG_STATUS, 32'h20, 32'h20, 200, "STATUS.bist while the BIST runs");
        clk_edge();
        if (code_valid_seen)
            fail($sformatf("code_valid still offers %09h from before the BIST while the BIST runs", {code_last_seen, code_data_seen}));
        bist_may_clear = 1'b0;
        mbist_wait(status);

        // no word until new samples are offered
        for (int n = 0; n < 500; n++) begin
            clk_edge();
            if (code_valid_seen) begin
                fail($sformatf("code_valid offers %09h after the BIST with no sample offered since: codes held in the data path when the BIST started were not discarded",
                               {code_last_seen, code_data_seen}));
                break;
            end
        end
        checks++;

        if (status[22:8] !== 15'h0040 || status[7:4] != 4'd6 || status[323:23] != '0)
            fail($sformatf("MAP_1 run over a held block: pass vector %04h and macro %0d, expected 0040 and 6 with no flags or lines",
                           status[22:8], status[7:4]));
        ahb_expect(REG_STATUS, 32'h2C, 32'h0, "STATUS.flushing, STATUS.outstanding and STATUS.bist after a BIST that cleared a held block");
        checks++;

        // the next case matches the model from its first word
        $display("short case after the BIST over a held block");
        ready_mode = READY_ALWAYS;
        repeat (100) clk_edge();
        run_case("short");
    endtask

    // A capture of MBIST_STATUS as rst_n falls reads either the results of the
    // run whole or done low with every bit zero, never done with cleared
    // results. A fall after the capture edge (a negative lead) must leave the
    // results whole.
    task automatic mbist_capture_at_core_reset();
        real          leads [9];
        real          reset_time;
        real          capture_time;
        logic [323:0] captured;
        logic [31:0]  results;
        int           polls;
        bit           unused;

        $display("MBIST_STATUS captured as rst_n falls");
        leads = '{1.0, 12.0, 24.0, 37.0, 49.0, 62.0, 81.0, 99.0, -5.0};

        // done, MAP_1's pass bit and macro 6
        results = {5'd0, 4'd0, 15'h0040, 4'd6, 4'b0010};

        foreach (leads[n]) begin
            // MAP_1 alone, polled until done
            mbist_command(7'b1_0_0_0110);
            tap_instruction(IR_MBIST_STATUS);
            polls = 0;
            forever begin
                tap_data(32, '0, captured);
                if (captured[1] && !captured[2])
                    break;
                polls++;
                if (polls > 200) begin
                    fail("the MAP_1 run does not finish");
                    break;
                end
            end
            if (captured[31:0] !== results)
                fail($sformatf("MAP_1 run: MBIST_STATUS reads %08h, expected %08h", captured[31:0], results));

            // rst_n falls the lead time before the rising edge that leaves Capture-DR, the third from here
            tap_clock(1'b0, 1'b0, unused);
            fork
                begin
                    #(150.0 - leads[n]);
                    reset_time = $realtime;
                    pulse_rst_n(200.0);
                end
                begin
                    tap_to_shift(1'b0);
                    capture_time = $realtime;
                    tap_shift(32, '0, captured);
                end
            join
            if (capture_time - reset_time < leads[n] - 0.01 || capture_time - reset_time > leads[n] + 0.01)
                fail($sformatf("rst_n fell %0.1f ns before Capture-DR was left, not %0.1f ns", capture_time - reset_time, leads[n]));
            if (leads[n] < 0.0 && captured[31:0] !== results)
                fail($sformatf("MBIST_STATUS captured %0.1f ns before rst_n fell reads %08h, expected the run's results %08h",
                               -leads[n], captured[31:0], results));
            else if (captured[31:0] !== results && captured[31:0] !== 32'd0)
                fail($sformatf("MBIST_STATUS captured %0.1f ns after rst_n fell reads %08h (done %0d, pass vector %04h, macro %0d), expected %08h or done low with all zeros",
                               leads[n], captured[31:0], captured[1], captured[22:8], captured[7:4], results));
            $display("rst_n %0.1f ns %0s the capture edge: MBIST_STATUS %08h", leads[n] < 0.0 ? -leads[n] : leads[n],
                     leads[n] < 0.0 ? "after" : "before", captured[31:0]);
            checks++;
        end
    endtask

    // ------------------------------------------------------------------
    // BIST diagnosis of injected interconnect faults
    // ------------------------------------------------------------------

    typedef struct {
        int    macro;
        int    port;
        int    lines;
        int    kind;
        int    line;
        int    line2;
        string label;
        int    field_port [2];
        int    field      [2];
        logic [1:0] code  [2];
        int    field_count;
    } fault_case_t;

    function automatic fault_case_t fault(int macro, int port, int lines, int kind, int line, int line2, string label,
                                          int field_port, int field, logic [1:0] code,
                                          int field2 = -1, logic [1:0] code2 = 2'b00);
        fault_case_t item;
        item.macro         = macro;
        item.port          = port;
        item.lines         = lines;
        item.kind          = kind;
        item.line          = line;
        item.line2         = line2;
        item.label         = label;
        item.field_port[0] = field_port;
        item.field[0]      = field;
        item.code[0]       = code;
        item.field_port[1] = field_port;
        item.field[1]      = field2;
        item.code[1]       = code2;
        item.field_count   = field2 >= 0 ? 2 : 1;
        return item;
    endfunction

    // Starts a run and captures MBIST_CMD at once (Update-DR, Select-DR-Scan,
    // Capture-DR), which falls inside the handshake, then once more after it
    task automatic mbist_start_captured(logic [6:0] command);
        logic [323:0] captured;
        bit           unused;

        tap_instruction(IR_MBIST_CMD);
        tap_to_shift(1'b0);
        for (int i = 0; i < CMD_LENGTH; i++)
            tap_clock(i == CMD_LENGTH - 1, command[i], unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);

        // start at 0 with the same fields leaves the held command as it is
        tap_shift(CMD_LENGTH, {317'd0, 1'b0, command[5:0]}, captured);
        if (captured[6:0] !== {1'b1, command[5:0]})
            fail($sformatf("MBIST_CMD captured two tck cycles after a starting Update-DR reads %07b, expected the command with pending %07b",
                           captured[6:0], {1'b1, command[5:0]}));
        checks++;

        // the handshake is over within 8 tck cycles of Update-DR
        tap_data(CMD_LENGTH, {317'd0, 1'b0, command[5:0]}, captured);
        if (captured[6:0] !== {1'b0, command[5:0]})
            fail($sformatf("MBIST_CMD reads %07b after the handshake of a start, expected %07b with pending low",
                           captured[6:0], {1'b0, command[5:0]}));
        checks++;
    endtask

    // Read addresses of one port of a single-port 256-word macro's run: the
    // interconnect test (n = 8, w = 16), then the five reading March C- elements
    task automatic check_read_order(string what);
        int wanted [$];
        int got;

        wanted.push_back(0);
        wanted.push_back(0);
        wanted.push_back(255);
        for (int k = 0; k < 8; k++)
            wanted.push_back(255 & ~(1 << k));
        for (int i = 0; i < 16; i++)
            wanted.push_back(255);
        for (int k = 0; k < 8; k++)
            wanted.push_back(255);
        for (int k = 0; k < 8; k++)
            wanted.push_back(255 & ~(1 << k));
        for (int element = 0; element < 5; element++) begin
            for (int j = 0; j < 256; j++)
                wanted.push_back((element == 2 || element == 3) ? 255 - j : j);
        end

        if (tbaq_tb_fault_pkg::trace_addresses.size() != wanted.size())
            fail($sformatf("%s: %0d reads at the macro, expected %0d", what, tbaq_tb_fault_pkg::trace_addresses.size(), wanted.size()));
        foreach (wanted[n]) begin
            got = n < tbaq_tb_fault_pkg::trace_addresses.size() ? tbaq_tb_fault_pkg::trace_addresses[n] : -1;
            if (got != wanted[n]) begin
                fail($sformatf("%s: read %0d of %0d is at address %0d, expected %0d (%s)", what, n, wanted.size(), got, wanted[n],
                               n < 43 ? "interconnect test" : $sformatf("March C- element %0d", (n - 43) / 256 + 1)));
                break;
            end
        end
        checks++;
    endtask

    task automatic test_mbist_diag();
        fault_case_t  faults [$];
        logic [323:0] status;
        logic [323:0] wanted;
        int           base;

        ready_mode = READY_ALWAYS;
        power_on_reset();
        check_models();
        tap_reset();

        // two-port FFT_D128: both ports, address, input and output lines
        faults.push_back(fault(0, PORT_A, LINES_ADDR, FAULT_STUCK_0,   3, 0, "A_ADDR[3] stuck-at-0",      0, 3,  LINE_STUCK));
        faults.push_back(fault(0, PORT_B, LINES_ADDR, FAULT_STUCK_1,   3, 0, "B_ADDR[3] stuck-at-1",      1, 3,  LINE_STUCK));
        faults.push_back(fault(0, PORT_A, LINES_DIN,  FAULT_STUCK_0,   5, 0, "A_DIN[5] stuck-at-0",       0, 14, LINE_STUCK_0));
        faults.push_back(fault(0, PORT_A, LINES_DIN,  FAULT_STUCK_1,  17, 0, "A_DIN[17] stuck-at-1",      0, 26, LINE_STUCK_1));
        faults.push_back(fault(0, PORT_A, LINES_DOUT, FAULT_STUCK_1,  30, 0, "A_DOUT[30] stuck-at-1",     0, 71, LINE_STUCK_1));
        faults.push_back(fault(0, PORT_B, LINES_DOUT, FAULT_STUCK_1,   7, 0, "B_DOUT[7] stuck-at-1",      1, 48, LINE_STUCK_1));
        faults.push_back(fault(0, PORT_B, LINES_DOUT, FAULT_STUCK_0,  20, 0, "B_DOUT[20] stuck-at-0",     1, 61, LINE_STUCK_0));
        faults.push_back(fault(0, PORT_B, LINES_DIN,  FAULT_STUCK_0,   0, 0, "B_DIN[0] stuck-at-0",       1, 9,  LINE_STUCK_0));
        faults.push_back(fault(0, PORT_A, LINES_DIN,  FAULT_SHORT_AND, 4, 9, "A_DIN[4] shorted to A_DIN[9]", 0, 13, LINE_SHORTED, 18, LINE_SHORTED));
        faults.push_back(fault(0, PORT_B, LINES_DOUT, FAULT_SHORT_AND, 2, 3, "B_DOUT[2] shorted to B_DOUT[3]", 1, 43, LINE_SHORTED, 44, LINE_SHORTED));
        faults.push_back(fault(0, PORT_A, LINES_ADDR, FAULT_SHORT_AND, 1, 6, "A_ADDR[1] shorted to A_ADDR[6]", 0, 1, LINE_SHORTED, 6, LINE_SHORTED));
        faults.push_back(fault(0, PORT_B, LINES_ADDR, FAULT_SHORT_AND, 0, 7, "B_ADDR[0] shorted to B_ADDR[7]", 1, 0, LINE_SHORTED, 7, LINE_SHORTED));
        faults.push_back(fault(0, PORT_A, LINES_ADDR_DIN, FAULT_SHORT_AND, 5, 12, "A_ADDR[5] shorted to A_DIN[12]", 0, 5, LINE_SHORTED, 21, LINE_SHORTED));

        // single-port MAP_1 and BUF_3
        faults.push_back(fault(6,  PORT_A, LINES_ADDR, FAULT_STUCK_1,    2, 0,  "ADDR[2] stuck-at-1",      0, 2,  LINE_STUCK));
        faults.push_back(fault(6,  PORT_A, LINES_DIN,  FAULT_SHORT_AND,  3, 11, "DIN[3] shorted to DIN[11]", 0, 12, LINE_SHORTED, 20, LINE_SHORTED));
        faults.push_back(fault(6,  PORT_A, LINES_DOUT, FAULT_STUCK_0,   15, 0,  "DOUT[15] stuck-at-0",     0, 24, LINE_STUCK_0));
        faults.push_back(fault(10, PORT_A, LINES_ADDR, FAULT_STUCK_0,    8, 0,  "ADDR[8] stuck-at-0",      0, 8,  LINE_STUCK));
        faults.push_back(fault(10, PORT_A, LINES_DIN,  FAULT_STUCK_1,   40, 0,  "DIN[40] stuck-at-1",      0, 49, LINE_STUCK_1));
        faults.push_back(fault(10, PORT_A, LINES_DOUT, FAULT_SHORT_AND, 62, 63, "DOUT[62] shorted to DOUT[63]", 0, 71, LINE_SHORTED, 72, LINE_SHORTED));

        // a clean macro first
        clear_fault();
        mbist_command({3'b100, 4'd0});
        mbist_wait(status);
        print_macro(0, status, 1'b1);
        if (status[22:8] !== 15'h0001 || status[323:23] != '0)
            fail("FFT_D128 fails its BIST with no fault injected");

        // a second run, of MAP_1: the pass vector holds only the macro of the last run,
        // and the reads follow the interconnect test and March C- in order
        tbaq_tb_fault_pkg::start_trace(6, PORT_A);
        mbist_start_captured({3'b100, 4'd6});
        mbist_wait(status);
        tbaq_tb_fault_pkg::stop_trace();
        print_macro(6, status, 1'b1);
        if (status[22:8] !== 15'h0040 || status[7:4] != 4'd6 || status[323:23] != '0)
            fail($sformatf("MAP_1 run after an FFT_D128 run: pass vector %04h and macro %0d, expected 0040 and 6 with no flags or lines",
                           status[22:8], status[7:4]));
        check_read_order("MAP_1 BIST");

        foreach (faults[n]) begin
            set_fault(faults[n].macro, faults[n].port, faults[n].lines, faults[n].kind, faults[n].line, faults[n].line2);
            mbist_command({3'b100, 4'(faults[n].macro)});
            mbist_wait(status);
            clear_fault();
            $display("injected %s %s", MACRO_LABELS[faults[n].macro], faults[n].label);
            print_macro(faults[n].macro, status, 1'b1);

            wanted = '0;
            for (int k = 0; k < faults[n].field_count; k++) begin
                base = faults[n].field_port[k] == 0 ? MAP_A_BASE : MAP_B_BASE;
                wanted[base + 2 * faults[n].field[k] +: 2] = faults[n].code[k];
            end
            if (status[7:4] != 4'(faults[n].macro))
                fail($sformatf("%s: status names macro %0d", faults[n].label, status[7:4]));
            if (status[22:8] != 15'd0)
                fail($sformatf("%s %s: pass vector %04h, expected the macro to fail", MACRO_LABELS[faults[n].macro], faults[n].label, status[22:8]));
            if (status[323:32] !== wanted[323:32])
                fail($sformatf("%s %s: line map differs from the expected %s:%s=%s",
                               MACRO_LABELS[faults[n].macro], faults[n].label, faults[n].field_port[0] ? "B" : "A",
                               field_name(faults[n].macro, faults[n].field[0]), code_name(faults[n].field[0], faults[n].code[0])));
            checks++;
        end

        // all macros, stopping at the first that fails: a fault in MAP_0 ends
        // the run there, with the results of MAP_0 and no later macro tested
        $display("BIST of all macros with stop, fault in MAP_0");
        set_fault(5, PORT_A, LINES_DIN, FAULT_STUCK_1, 6);
        mbist_command(7'b1_1_1_0000);
        mbist_wait(status);
        clear_fault();
        for (int m = 0; m <= 5; m++)
            print_macro(m, status, m == 5);
        wanted = '0;
        wanted[MAP_A_BASE + 2 * 15 +: 2] = LINE_STUCK_1;
        if (status[22:8] !== 15'h001F)
            fail($sformatf("run of all macros stopped at MAP_0: pass vector %04h, expected 001f", status[22:8]));
        if (status[7:4] != 4'd5 || status[26:23] != 4'b1001)
            fail($sformatf("run of all macros stopped at MAP_0: macro %0d and flags %04b, expected macro 5, stopped and march A",
                           status[7:4], status[26:23]));
        if (status[323:32] !== wanted[323:32])
            fail("run of all macros stopped at MAP_0: line map differs from the expected A:DATA[6]=stuck-at-1");
        checks++;

        // all macros without stop: a fault in BUF_1 clears only its pass bit,
        // and the results are those of BUF_7
        $display("BIST of all macros, fault in BUF_1");
        set_fault(8, PORT_A, LINES_ADDR, FAULT_STUCK_0, 4);
        mbist_command(7'b1_0_1_0000);
        mbist_wait(status);
        clear_fault();
        for (int m = 0; m < MACRO_COUNT; m++)
            print_macro(m, status, m == MACRO_COUNT - 1);
        if (status[22:8] !== 15'h7EFF)
            fail($sformatf("run of all macros with a fault in BUF_1: pass vector %04h, expected 7eff", status[22:8]));
        if (status[7:4] != 4'd14 || status[26:23] != 4'd0 || status[323:32] != '0)
            fail($sformatf("run of all macros with a fault in BUF_1: macro %0d, flags %04b, %0d line map bits set, expected BUF_7 clean",
                           status[7:4], status[26:23], $countones(status[323:32])));
        checks++;
    endtask

    // ==================================================================
    // Dispatch
    // ==================================================================

    initial begin : main
        int unsigned seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("debug=%d", debug_level));
        keep_going = $test$plusargs("keep_going");
        seed_random(seed);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("test %s, seed %0d", test_name, seed);

        case (test_name)
            "workload": begin
                watchdog_us = 1200.0;
                test_workload();
            end
            "case": begin
                watchdog_us = 2500.0;
                test_case();
            end
            "resets": begin
                watchdog_us = 1500.0;
                test_resets();
            end
            "reset_sweep": begin
                watchdog_us = 2500.0;
                test_reset_sweep();
            end
            "ahb": begin
                watchdog_us = 600.0;
                test_ahb();
            end
            "mbist": begin
                watchdog_us = 1800.0;
                test_mbist();
            end
            "mbist_diag": begin
                watchdog_us = 3500.0;
                test_mbist_diag();
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        pass();
    end

endmodule
