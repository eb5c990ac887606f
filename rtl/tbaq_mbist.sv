// ======================================================================
// tbaq_mbist.sv
// Memory BIST run control and macro bus
// ======================================================================

module tbaq_mbist
    import tbaq_mbist_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // command from the TAP, held while requested
    input  logic         request,
    input  logic [5:0]   command,
    output logic         acknowledge,
    output logic         done,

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
    input  logic [207:0] bist_gather,

    // results, held after the run
    output logic [3:0]   result_macro,
    output logic [14:0]  result_pass,
    output logic [3:0]   result_flags,
    output logic [145:0] result_map_a,
    output logic [145:0] result_map_b
);

    // ------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------

    // The synchronized request reads low for two cycles after a reset
    // whatever the TAP holds, so requests are taken only once it has
    // settled and been seen low. A request held across a core reset is
    // acknowledged and dropped.
    logic [1:0] settle_count;
    logic       settled;
    logic       armed;
    logic       start;

    assign settled = (settle_count == 2'd3);
    assign start   = settled && armed && request && !acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 2'd0;
            armed        <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            if (!settled) begin
                settle_count <= settle_count + 2'd1;
            end
            if (settled && !request) begin
                armed <= 1'b1;
            end
            acknowledge <= settled && request;
        end
    end

    // ------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------

    localparam logic [2:0] RUN_IDLE   = 3'd0;
    localparam logic [2:0] RUN_SETTLE = 3'd1;
    localparam logic [2:0] RUN_SETUP  = 3'd2;
    localparam logic [2:0] RUN_ISSUE  = 3'd3;
    localparam logic [2:0] RUN_DRAIN  = 3'd4;
    localparam logic [2:0] RUN_END    = 3'd5;
    localparam logic [2:0] RUN_FINISH = 3'd6;

    // Drain covers the read pipeline and the line map update after the last operation
    localparam logic [2:0] DRAIN_LAST = 3'd5;

    logic [2:0] run_state;
    logic [2:0] wait_count;
    logic [3:0] macro;
    logic       run_all;
    logic       stop_on_fail;
    logic [1:0] kind;
    logic       accept;

    logic       macro_error;
    logic       march_error_a;
    logic       march_error_b;
    logic       cross_error;
    logic       op_last;
    logic       next_macro;

    assign kind       = macro_kind(macro);
    assign accept     = start && (run_state == RUN_IDLE) && (command[4] || (command[3:0] != 4'd15));
    assign next_macro = run_all && (macro != LAST_MACRO) && !(stop_on_fail && macro_error);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state    <= RUN_IDLE;
            wait_count   <= 3'd0;
            macro        <= 4'd0;
            run_all      <= 1'b0;
            stop_on_fail <= 1'b0;
            bist_active  <= 1'b0;
            done         <= 1'b0;
            result_macro <= 4'd0;
            result_pass  <= 15'd0;
            result_flags <= 4'd0;
        end else begin
            case (run_state)
                RUN_IDLE: begin
                    if (accept) begin
                        run_state    <= RUN_SETTLE;
                        wait_count   <= 3'd0;
                        macro        <= command[4] ? 4'd0 : command[3:0];
                        run_all      <= command[4];
                        stop_on_fail <= command[5];
                        bist_active  <= 1'b1;
                        done         <= 1'b0;
                        result_pass  <= 15'd0;
                        result_flags <= 4'd0;
                    end
                end
                RUN_SETTLE: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        run_state <= RUN_SETUP;
                    end
                end
                RUN_SETUP: begin
                    run_state <= RUN_ISSUE;
                end
                RUN_ISSUE: begin
                    wait_count <= 3'd0;
                    if (op_last) begin
                        run_state <= RUN_DRAIN;
                    end
                end
                RUN_DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == DRAIN_LAST) begin
                        run_state <= RUN_END;
                    end
                end
                RUN_END: begin
                    result_pass[macro] <= !macro_error;
                    result_macro       <= macro;
                    result_flags       <= {run_all && stop_on_fail && macro_error && (macro != LAST_MACRO),
                                           cross_error, march_error_b, march_error_a};
                    if (next_macro) begin
                        macro     <= macro + 4'd1;
                        run_state <= RUN_SETUP;
                    end else begin
                        run_state <= RUN_FINISH;
                    end
                end
                default: begin
                    bist_active <= 1'b0;
                    done        <= 1'b1;
                    run_state   <= RUN_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Operation sequence
    // ------------------------------------------------------------------

    logic        setup;
    logic        op_valid;
    logic        op_write;
    logic        op_port_b;
    logic        op_cross;
    logic [8:0]  op_addr;
    logic [63:0] op_data;
    logic [2:0]  op_step;
    logic [6:0]  op_index;
    logic        op_value;
    logic [2:0]  op_pass;
    logic        op_pass_end;

    assign setup = (run_state == RUN_SETUP);

    tbaq_mbist_seq u_seq (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (setup),
        .kind        (kind),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_port_b   (op_port_b),
        .op_cross    (op_cross),
        .op_addr     (op_addr),
        .op_data     (op_data),
        .op_step     (op_step),
        .op_index    (op_index),
        .op_value    (op_value),
        .op_pass     (op_pass),
        .op_pass_end (op_pass_end),
        .op_last     (op_last)
    );

    // ------------------------------------------------------------------
    // Macro bus
    // ------------------------------------------------------------------

    logic [14:0] macro_bit;
    logic [14:0] port_a_enable;
    logic [4:0]  port_b_enable;

    assign macro_bit     = 15'd1 << macro;
    assign port_a_enable = (op_valid && !op_port_b) ? macro_bit : 15'd0;
    assign port_b_enable = (op_valid && op_port_b) ? macro_bit[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men <= 15'd0;
            bist_a_wen <= 15'd0;
            bist_a_ren <= 15'd0;
            bist_b_men <= 5'd0;
            bist_b_wen <= 5'd0;
            bist_b_ren <= 5'd0;
        end else begin
            bist_a_men <= port_a_enable;
            bist_a_wen <= op_write ? port_a_enable : 15'd0;
            bist_a_ren <= op_write ? 15'd0 : port_a_enable;
            bist_b_men <= port_b_enable;
            bist_b_wen <= op_write ? port_b_enable : 5'd0;
            bist_b_ren <= op_write ? 5'd0 : port_b_enable;
        end
    end

    // Port B's data inputs stay high in the cross-port pass, so that a
    // short from one of them to a port B address line cannot move the read.
    always_ff @(posedge clk) begin
        bist_a_addr <= op_addr;
        bist_a_din  <= op_data;
        bist_b_addr <= op_addr[7:0];
        bist_b_din  <= op_cross ? {32{1'b1}} : op_data[31:0];
    end

    // ------------------------------------------------------------------
    // Compare and diagnosis
    // ------------------------------------------------------------------

    logic read_valid;
    logic read_port_b;
    logic [2:0] read_step;
    logic [6:0] read_index;
    logic read_value;
    logic [2:0] read_pass;
    logic read_pass_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_port_b   <= 1'b0;
            read_step     <= STEP_1;
            read_index    <= 7'd0;
            read_value    <= 1'b0;
            read_pass     <= PASS_SELF_A;
            read_pass_end <= 1'b0;
        end else begin
            read_valid    <= op_valid && !op_write;
            read_port_b   <= op_port_b;
            read_step     <= op_step;
            read_index    <= op_index;
            read_value    <= op_value;
            read_pass     <= op_pass;
            read_pass_end <= op_pass_end;
        end
    end

    tbaq_mbist_diag u_diag (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (setup),
        .kind            (kind),
        .macro           (macro),
        .read_valid      (read_valid),
        .read_port_b     (read_port_b),
        .read_step       (read_step),
        .read_index      (read_index),
        .read_value      (read_value),
        .read_pass       (read_pass),
        .read_pass_end   (read_pass_end),
        .gather_select_a (gather_select_a),
        .gather_select_b (gather_select_b),
        .bist_gather     (bist_gather),
        .macro_error     (macro_error),
        .march_error_a   (march_error_a),
        .march_error_b   (march_error_b),
        .cross_error     (cross_error),
        .map_a           (result_map_a),
        .map_b           (result_map_b)
    );

endmodule
