// ======================================================================
// mbist_next_macro_miter.sv
// Formal harness: the BIST with its macro register advanced at the end of
// every macro's test, whatever the next-macro condition, against the BIST
// as written
// ======================================================================
//
// The copy tbaq_mbist_mutant is made from rtl/tbaq_mbist.sv by
// scripts/formal_next_macro.sh. Both copies see the same inputs. Every
// output must be equal in every cycle, except the shared address and data
// buses of a port while no macro's enable on that port is high, which an
// SRAM does not read. Registers start at zero in both copies.

module mbist_next_macro_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         request,
    input logic [5:0]   command,
    input logic [207:0] bist_gather
);

    logic         acknowledge [2];
    logic         done [2];
    logic         bist_active [2];
    logic [14:0]  bist_a_men [2];
    logic [14:0]  bist_a_wen [2];
    logic [14:0]  bist_a_ren [2];
    logic [8:0]   bist_a_addr [2];
    logic [63:0]  bist_a_din [2];
    logic [4:0]   bist_b_men [2];
    logic [4:0]   bist_b_wen [2];
    logic [4:0]   bist_b_ren [2];
    logic [7:0]   bist_b_addr [2];
    logic [31:0]  bist_b_din [2];
    logic [14:0]  gather_select_a [2];
    logic [4:0]   gather_select_b [2];
    logic [3:0]   result_macro [2];
    logic [14:0]  result_pass [2];
    logic [3:0]   result_flags [2];
    logic [145:0] result_map_a [2];
    logic [145:0] result_map_b [2];

    tbaq_mbist u_design (
        .clk             (clk),
        .rst_n           (rst_n),
        .request         (request),
        .command         (command),
        .acknowledge     (acknowledge[0]),
        .done            (done[0]),
        .bist_active     (bist_active[0]),
        .bist_a_men      (bist_a_men[0]),
        .bist_a_wen      (bist_a_wen[0]),
        .bist_a_ren      (bist_a_ren[0]),
        .bist_a_addr     (bist_a_addr[0]),
        .bist_a_din      (bist_a_din[0]),
        .bist_b_men      (bist_b_men[0]),
        .bist_b_wen      (bist_b_wen[0]),
        .bist_b_ren      (bist_b_ren[0]),
        .bist_b_addr     (bist_b_addr[0]),
        .bist_b_din      (bist_b_din[0]),
        .gather_select_a (gather_select_a[0]),
        .gather_select_b (gather_select_b[0]),
        .bist_gather     (bist_gather),
        .result_macro    (result_macro[0]),
        .result_pass     (result_pass[0]),
        .result_flags    (result_flags[0]),
        .result_map_a    (result_map_a[0]),
        .result_map_b    (result_map_b[0])
    );

    tbaq_mbist_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .request         (request),
        .command         (command),
        .acknowledge     (acknowledge[1]),
        .done            (done[1]),
        .bist_active     (bist_active[1]),
        .bist_a_men      (bist_a_men[1]),
        .bist_a_wen      (bist_a_wen[1]),
        .bist_a_ren      (bist_a_ren[1]),
        .bist_a_addr     (bist_a_addr[1]),
        .bist_a_din      (bist_a_din[1]),
        .bist_b_men      (bist_b_men[1]),
        .bist_b_wen      (bist_b_wen[1]),
        .bist_b_ren      (bist_b_ren[1]),
        .bist_b_addr     (bist_b_addr[1]),
        .bist_b_din      (bist_b_din[1]),
        .gather_select_a (gather_select_a[1]),
        .gather_select_b (gather_select_b[1]),
        .bist_gather     (bist_gather),
        .result_macro    (result_macro[1]),
        .result_pass     (result_pass[1]),
        .result_flags    (result_flags[1]),
        .result_map_a    (result_map_a[1]),
        .result_map_b    (result_map_b[1])
    );

    always_comb begin
        assert (acknowledge[0] == acknowledge[1]);
        assert (done[0] == done[1]);
        assert (bist_active[0] == bist_active[1]);
        assert (bist_a_men[0] == bist_a_men[1]);
        assert (bist_a_wen[0] == bist_a_wen[1]);
        assert (bist_a_ren[0] == bist_a_ren[1]);
        assert (bist_b_men[0] == bist_b_men[1]);
        assert (bist_b_wen[0] == bist_b_wen[1]);
        assert (bist_b_ren[0] == bist_b_ren[1]);
        assert (gather_select_a[0] == gather_select_a[1]);
        assert (gather_select_b[0] == gather_select_b[1]);
        assert (result_macro[0] == result_macro[1]);
        assert (result_pass[0] == result_pass[1]);
        assert (result_flags[0] == result_flags[1]);
        assert (result_map_a[0] == result_map_a[1]);
        assert (result_map_b[0] == result_map_b[1]);
        // The buses count only while a macro on their port is enabled
        if (bist_a_men[0] != 15'd0) begin
            assert (bist_a_addr[0] == bist_a_addr[1]);
            assert (bist_a_din[0] == bist_a_din[1]);
        end
        if (bist_b_men[0] != 5'd0) begin
            assert (bist_b_addr[0] == bist_b_addr[1]);
            assert (bist_b_din[0] == bist_b_din[1]);
        end
    end

    // ------------------------------------------------------------------
    // Strengthening for induction: every register of the two copies is
    // equal, except the macro register and what is loaded from it while
    // no macro is under test
    // ------------------------------------------------------------------

    localparam logic [2:0] RUN_IDLE   = 3'd0;
    localparam logic [2:0] RUN_SETTLE = 3'd1;
    localparam logic [2:0] RUN_ISSUE  = 3'd3;
    localparam logic [2:0] RUN_DRAIN  = 3'd4;
    localparam logic [2:0] RUN_FINISH = 3'd6;

    logic testing;
    logic selecting;
    logic issuing;
    logic draining;

    // A macro is under test from the cycle after the request is accepted
    // until the run ends; the region select follows one cycle later.
    assign testing   = (u_design.run_state != RUN_IDLE) && (u_design.run_state != RUN_FINISH);
    assign issuing   = (u_design.run_state == RUN_ISSUE);
    assign draining  = (u_design.run_state == RUN_DRAIN);
    assign selecting = testing && !((u_design.run_state == RUN_SETTLE) && (u_design.wait_count == 3'd0));

    always_comb begin
        assert (u_design.run_state == u_mutant.run_state);
        assert (u_design.wait_count == u_mutant.wait_count);
        assert (u_design.run_all == u_mutant.run_all);
        assert (u_design.stop_on_fail == u_mutant.stop_on_fail);
        assert (u_design.settle_count == u_mutant.settle_count);
        assert (u_design.armed == u_mutant.armed);
        assert (u_design.read_valid == u_mutant.read_valid);
        assert (u_design.u_seq.active == u_mutant.u_seq.active);
        assert (u_design.u_seq.pass == u_mutant.u_seq.pass);
        assert (u_design.u_seq.step == u_mutant.u_seq.step);
        assert (u_design.u_seq.index == u_mutant.u_seq.index);
        assert (u_design.u_seq.element == u_mutant.u_seq.element);
        assert (u_design.u_seq.word == u_mutant.u_seq.word);
        assert (u_design.u_seq.second == u_mutant.u_seq.second);
        assert (u_design.u_diag.valid1 == u_mutant.u_diag.valid1);
        assert (u_design.u_diag.valid2 == u_mutant.u_diag.valid2);
        assert (u_design.u_diag.valid3 == u_mutant.u_diag.valid3);
        assert (u_design.u_diag.read_one == u_mutant.u_diag.read_one);
        assert (u_design.u_diag.zero_in_1_2 == u_mutant.u_diag.zero_in_1_2);
        assert (u_design.u_diag.zero_in_1_3 == u_mutant.u_diag.zero_in_1_3);
        assert (u_design.u_diag.data_short == u_mutant.u_diag.data_short);
        assert (u_design.u_diag.cross_lines == u_mutant.u_diag.cross_lines);
        assert (u_design.u_diag.addr_short_2 == u_mutant.u_diag.addr_short_2);
        assert (u_design.u_diag.addr_stuck_3 == u_mutant.u_diag.addr_stuck_3);
        assert (u_design.u_diag.addr_short_3 == u_mutant.u_diag.addr_short_3);
        assert (u_design.u_diag.data_error == u_mutant.u_diag.data_error);
        assert (u_design.u_diag.finalize == u_mutant.u_diag.finalize);
        assert (u_design.u_diag.macro_error == u_mutant.u_diag.macro_error);
        assert (u_design.u_diag.march_error_a == u_mutant.u_diag.march_error_a);
        assert (u_design.u_diag.march_error_b == u_mutant.u_diag.march_error_b);
        assert (u_design.u_diag.cross_error == u_mutant.u_diag.cross_error);
        if (testing) begin
            assert (u_design.macro == u_mutant.macro);
        end
        if (selecting) begin
            assert (u_design.u_diag.region_select == u_mutant.u_diag.region_select);
        end
        // A read's tags are taken from the sequencer's counters and the
        // macro kind in every cycle, and are used only while it is in flight
        if (u_design.read_valid) begin
            assert (u_design.read_port_b == u_mutant.read_port_b);
            assert (u_design.read_step == u_mutant.read_step);
            assert (u_design.read_index == u_mutant.read_index);
            assert (u_design.read_value == u_mutant.read_value);
            assert (u_design.read_pass == u_mutant.read_pass);
            assert (u_design.read_pass_end == u_mutant.read_pass_end);
        end
        if (u_design.u_diag.valid1) begin
            assert (u_design.u_diag.tag1 == u_mutant.u_diag.tag1);
        end
        if (u_design.u_diag.valid2) begin
            assert (u_design.u_diag.tag2 == u_mutant.u_diag.tag2);
        end
        if (u_design.u_diag.valid3) begin
            assert (u_design.u_diag.port_b3 == u_mutant.u_diag.port_b3);
            assert (u_design.u_diag.step3 == u_mutant.u_diag.step3);
            assert (u_design.u_diag.index3 == u_mutant.u_diag.index3);
            assert (u_design.u_diag.pass3 == u_mutant.u_diag.pass3);
            assert (u_design.u_diag.pass_end3 == u_mutant.u_diag.pass_end3);
            assert (u_design.u_diag.expected3 == u_mutant.u_diag.expected3);
        end
        if (u_design.u_diag.finalize) begin
            assert (u_design.u_diag.finalize_pass == u_mutant.u_diag.finalize_pass);
        end
        // The sequencer runs only in the issue state, and a read is in
        // flight only while it runs or within the drain's first cycles
        assert (u_design.u_seq.active == issuing);
        if (draining) begin
            assert (u_design.wait_count <= 3'd5);
        end
        if (u_design.run_state == RUN_SETTLE) begin
            assert (u_design.wait_count <= 3'd1);
        end
        if (u_design.read_valid) begin
            assert (issuing || (draining && (u_design.wait_count == 3'd0)));
        end
        if (u_design.u_diag.valid1) begin
            assert (issuing || (draining && (u_design.wait_count <= 3'd1)));
        end
        if (u_design.u_diag.valid2) begin
            assert (issuing || (draining && (u_design.wait_count <= 3'd2)));
        end
        if (u_design.u_diag.valid3) begin
            assert (issuing || (draining && (u_design.wait_count <= 3'd3)));
        end
        if (u_design.u_diag.finalize) begin
            assert (issuing || (draining && (u_design.wait_count <= 3'd4)));
        end
    end

endmodule
