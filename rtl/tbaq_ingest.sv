// ======================================================================
// tbaq_ingest.sv
// Sample intake, line framing, zero fill and flush
// ======================================================================

module tbaq_ingest (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Samples
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    input  logic        smp_line_start,

    // Settings and commands
    input  logic        cfg_enable,
    input  logic [15:0] cfg_line_length,
    input  logic        cmd_flush,

    // Pipeline advance
    input  logic        adv_allow,
    output logic        adv,
    output logic        adv_data,
    output logic [7:0]  adv_i,
    output logic [7:0]  adv_q,
    output logic        fft_restart,
    input  logic        fft_owed,

    // Block information
    output logic        blk_info_valid,
    output logic [15:0] blk_index,
    output logic [4:0]  blk_real_segs,
    output logic        blk_flushed,
    output logic        blk_frame_err,
    input  logic        blk_emitted,

    // Events and status
    output logic        ev_framing_error,
    output logic        ev_flush_done,
    output logic        stat_flushing,
    output logic        stat_busy
);

    // ------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------

    // Accepted samples wait here, each with the line length applied at its
    // acceptance, so that the advance decision depends on registers only.
    logic [32:0] entry_q [2];
    logic        head_q;
    logic [1:0]  count_q;
    logic        push;
    logic        pop;
    logic [1:0]  count_next;
    logic        have_sample;
    logic        head_line_start;
    logic [15:0] head_length;
    logic [7:0]  head_i;
    logic [7:0]  head_q_part;

    assign push            = smp_valid && smp_ready;
    assign count_next      = count_q + {1'b0, push} - {1'b0, pop};
    assign have_sample     = count_q != 2'd0;
    assign head_line_start = entry_q[head_q][32];
    assign head_length     = entry_q[head_q][31:16];
    assign head_i          = entry_q[head_q][15:8];
    assign head_q_part     = entry_q[head_q][7:0];

    always_ff @(posedge clk) begin
        if (push) begin
            entry_q[head_q ^ count_q[0]] <= {smp_line_start, cfg_line_length, smp_i, smp_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q  <= 1'b0;
            count_q <= 2'd0;
        end else if (clear) begin
            head_q  <= 1'b0;
            count_q <= 2'd0;
        end else begin
            count_q <= count_next;
            if (pop) begin
                head_q <= ~head_q;
            end
        end
    end

    // ------------------------------------------------------------------
    // Advance decision
    // ------------------------------------------------------------------

    logic [15:0] line_left_q;
    logic [11:0] block_position_q;
    logic        filling_q;
    logic        flush_pending_q;
    logic        flush_fill_q;
    logic        flush_tail_q;
    logic        take_q;
    logic        want_q;
    logic        idle;
    logic        line_open;
    logic        early_start;
    logic        discard;
    logic        flush_start;
    logic        sample_advance;
    logic        segment_end;
    logic        block_end;
    logic [16:0] opened_length;
    logic [15:0] line_left_step;
    logic        line_closes;

    assign idle      = !filling_q && !flush_fill_q && !flush_tail_q;
    assign line_open = line_left_q != 16'd0;

    // Zero fill and the flush come before queued samples, and a flush acts
    // only once every accepted sample has gone in.
    assign early_start = idle && have_sample && line_open && head_line_start;
    assign discard     = idle && have_sample && !line_open && !head_line_start;
    assign flush_start = idle && !have_sample && flush_pending_q;

    // take_q (a queued sample goes in) and want_q (take_q or a zero fill)
    // are decided a cycle ahead from the next state, so that adv, which fans
    // out to every pipeline register of the FFT, starts from flops.
    assign adv            = (want_q || (flush_tail_q && fft_owed)) && adv_allow;
    assign adv_data       = !flush_tail_q;
    assign adv_i          = take_q ? head_i      : 8'd0;
    assign adv_q          = take_q ? head_q_part : 8'd0;
    assign fft_restart    = flush_tail_q && !fft_owed;
    assign sample_advance = adv && take_q;
    assign pop            = sample_advance || discard;
    assign segment_end    = adv && adv_data && (block_position_q[7:0] == 8'hff);
    assign block_end      = adv && adv_data && (block_position_q == 12'hfff);

    // Line length 0 stands for 65,536
    assign opened_length  = (head_length == 16'd0) ? 17'h10000 : {1'b0, head_length};
    assign line_left_step = line_open ? line_left_q - 16'd1 : 16'(opened_length - 17'd1);
    assign line_closes    = sample_advance && (line_left_step == 16'd0);

    // ------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------

    logic [15:0] line_left_next;
    logic        filling_next;
    logic        flush_fill_next;
    logic        flush_tail_next;
    logic        head_next;
    logic        write_slot;
    logic        line_start_next;
    logic        take_next;

    assign line_left_next  = sample_advance                ? line_left_step :
                             (early_start || flush_start)  ? 16'd0          : line_left_q;
    assign filling_next    = (filling_q && !segment_end) || (line_closes && (block_position_q[7:0] != 8'hff)) ||
                             (early_start && (block_position_q[7:0] != 8'h00));
    assign flush_fill_next = (flush_start && (block_position_q != 12'd0)) || (flush_fill_q && !block_end);
    assign flush_tail_next = (flush_start && (block_position_q == 12'd0)) || (flush_fill_q && block_end) ||
                             (flush_tail_q && !fft_restart);

    // line start of the queue head after this cycle
    assign head_next       = head_q ^ pop;
    assign write_slot      = head_q ^ count_q[0];
    assign line_start_next = (push && (write_slot == head_next)) ? smp_line_start : entry_q[head_next][32];

    assign take_next = !filling_next && !flush_fill_next && !flush_tail_next && (count_next != 2'd0) &&
                       ((line_left_next != 16'd0) != line_start_next);

    // ------------------------------------------------------------------
    // Line, segment and flush state
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_left_q      <= 16'd0;
            block_position_q <= 12'd0;
            filling_q        <= 1'b0;
            flush_pending_q  <= 1'b0;
            flush_fill_q     <= 1'b0;
            flush_tail_q     <= 1'b0;
            take_q           <= 1'b0;
            want_q           <= 1'b0;
        end else if (clear) begin
            line_left_q      <= 16'd0;
            block_position_q <= 12'd0;
            filling_q        <= 1'b0;
            flush_pending_q  <= 1'b0;
            flush_fill_q     <= 1'b0;
            flush_tail_q     <= 1'b0;
            take_q           <= 1'b0;
            want_q           <= 1'b0;
        end else begin
            line_left_q  <= line_left_next;
            filling_q    <= filling_next;
            flush_fill_q <= flush_fill_next;
            flush_tail_q <= flush_tail_next;
            take_q       <= take_next;
            want_q       <= filling_next || flush_fill_next || take_next;

            // position in block
            if (adv && adv_data) begin
                block_position_q <= block_position_q + 12'd1;
            end

            // flush command, joined while one is running
            if (flush_start) begin
                flush_pending_q <= 1'b0;
            end else if (cmd_flush && !flush_fill_q && !flush_tail_q) begin
                flush_pending_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sample port
    // ------------------------------------------------------------------

    // smp_ready is low from the flush command until the counts restart. The
    // flush part is built from the next state, so that the cycle in which
    // block_end moves the zero fill into the tail is covered as well.
    logic flushing_next;

    assign flushing_next = (flush_pending_q && !flush_start) || cmd_flush ||
                           flush_fill_next || flush_tail_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else if (clear) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= cfg_enable && !filling_next && !flushing_next && (count_next != 2'd2);
        end
    end

    // ------------------------------------------------------------------
    // Block bookkeeping
    // ------------------------------------------------------------------

    logic [15:0] block_index_q;
    logic [4:0]  real_segments_q;
    logic        segment_has_sample_q;
    logic        block_flushed_q;
    logic        block_frame_err_q;
    logic        segment_real;
    logic        framing_event;

    assign segment_real  = segment_has_sample_q || sample_advance;
    assign framing_event = early_start || discard;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_index_q        <= 16'd0;
            real_segments_q      <= 5'd0;
            segment_has_sample_q <= 1'b0;
            block_flushed_q      <= 1'b0;
            block_frame_err_q    <= 1'b0;
        end else if (clear) begin
            block_index_q        <= 16'd0;
            real_segments_q      <= 5'd0;
            segment_has_sample_q <= 1'b0;
            block_flushed_q      <= 1'b0;
            block_frame_err_q    <= 1'b0;
        end else begin
            // real segments
            if (block_end) begin
                real_segments_q <= 5'd0;
            end else if (segment_end) begin
                real_segments_q <= real_segments_q + {4'd0, segment_real};
            end
            if (segment_end) begin
                segment_has_sample_q <= 1'b0;
            end else if (sample_advance) begin
                segment_has_sample_q <= 1'b1;
            end

            // flags of the block in progress
            if (block_end) begin
                block_flushed_q <= 1'b0;
            end else if (flush_start && (block_position_q != 12'd0)) begin
                block_flushed_q <= 1'b1;
            end
            // An error that no block has taken when a flush restarts the
            // counts is dropped.
            if (block_end || fft_restart) begin
                block_frame_err_q <= 1'b0;
            end else if (framing_event) begin
                block_frame_err_q <= 1'b1;
            end

            // block index since the last restart
            if (fft_restart) begin
                block_index_q <= 16'd0;
            end else if (block_end) begin
                block_index_q <= block_index_q + 16'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_info_valid   <= 1'b0;
            blk_index        <= 16'd0;
            blk_real_segs    <= 5'd0;
            blk_flushed      <= 1'b0;
            blk_frame_err    <= 1'b0;
            ev_framing_error <= 1'b0;
        end else if (clear) begin
            blk_info_valid   <= 1'b0;
            blk_index        <= 16'd0;
            blk_real_segs    <= 5'd0;
            blk_flushed      <= 1'b0;
            blk_frame_err    <= 1'b0;
            ev_framing_error <= 1'b0;
        end else begin
            blk_info_valid   <= block_end;
            ev_framing_error <= framing_event;
            if (block_end) begin
                blk_index     <= block_index_q;
                blk_real_segs <= real_segments_q + {4'd0, segment_real};
                blk_flushed   <= block_flushed_q;
                blk_frame_err <= block_frame_err_q;
            end
        end
    end

    // ------------------------------------------------------------------
    // Outstanding blocks and flush done
    // ------------------------------------------------------------------

    // Flush done waits only for the blocks outstanding when the tail ends,
    // so blocks started afterwards do not hold it back.
    logic [3:0] outstanding_q;
    logic [3:0] outstanding_next;
    logic       block_start;
    logic       flush_wait_q;
    logic [3:0] flush_blocks_q;
    logic       flush_active;
    logic [3:0] flush_blocks_left;

    assign block_start       = adv && adv_data && (block_position_q == 12'd0);
    assign outstanding_next  = outstanding_q + {3'd0, block_start} - {3'd0, blk_emitted};
    assign flush_active      = flush_pending_q || flush_fill_q || flush_tail_q;
    assign flush_blocks_left = (blk_emitted && (flush_blocks_q != 4'd0)) ? flush_blocks_q - 4'd1 : flush_blocks_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_q  <= 4'd0;
            flush_wait_q   <= 1'b0;
            flush_blocks_q <= 4'd0;
            ev_flush_done  <= 1'b0;
        end else if (clear) begin
            outstanding_q  <= 4'd0;
            flush_wait_q   <= 1'b0;
            flush_blocks_q <= 4'd0;
            ev_flush_done  <= 1'b0;
        end else begin
            outstanding_q <= outstanding_next;
            ev_flush_done <= 1'b0;
            if (fft_restart) begin
                flush_wait_q   <= 1'b1;
                flush_blocks_q <= outstanding_next;
            end else if (flush_wait_q) begin
                flush_blocks_q <= flush_blocks_left;
                if (!flush_active && (flush_blocks_left == 4'd0)) begin
                    flush_wait_q  <= 1'b0;
                    ev_flush_done <= 1'b1;
                end
            end
        end
    end

    assign stat_flushing = flush_active || flush_wait_q;
    assign stat_busy     = outstanding_q != 4'd0;

endmodule
