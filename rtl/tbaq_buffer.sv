// ======================================================================
// tbaq_buffer.sv
// Ping-pong coefficient buffer with overtaking interlock
// ======================================================================

module tbaq_buffer
    import tbaq_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         scan_en,

    // Pipeline advance and interlock
    input  logic         adv,
    input  logic         fft_next_valid,
    output logic         adv_allow,

    // FFT output
    input  logic         fft_valid,
    input  logic [11:0]  fft_re,
    input  logic [11:0]  fft_im,
    input  logic [11:0]  fft_index,
    input  logic         fft_last,

    // Allocator and map read
    input  logic         alloc_done,
    output logic         map_rd_en,
    output logic         map_rd_sel,
    output logic [7:0]   map_rd_addr,
    input  logic [15:0]  map_rd_data,

    // Coefficient stream to the quantizer
    output logic         rd_valid,
    input  logic         rd_ready,
    output logic [11:0]  rd_re,
    output logic [11:0]  rd_im,
    output logic [15:0]  rd_map,
    output logic [11:0]  rd_index,
    output logic         rd_first,
    output logic         rd_last,

    // Memory BIST
    input  logic         bist_active,
    input  logic [7:0]   bist_men,
    input  logic [7:0]   bist_wen,
    input  logic [7:0]   bist_ren,
    input  logic [8:0]   bist_addr,
    input  logic [63:0]  bist_din,
    output logic [511:0] bist_rdata
);

    localparam int PREFETCH_DEPTH = 8;
    localparam int ENTRY_WIDTH    = 40;

    localparam logic [3:0]  AHEAD_LIMIT       = 4'd8;
    localparam logic [3:0]  PREFETCH_LIMIT  = 4'(PREFETCH_DEPTH - 2);
    localparam logic [9:0]  MACRO_LAST_COEF = 10'd1023;
    localparam logic [8:0]  MACRO_LAST_WORD = 9'd511;
    localparam logic [10:0] BLOCK_LAST_WORD = 11'd2047;
    localparam logic [11:0] BLOCK_LAST_COEF = 12'd4095;

    // ==================================================================
    // Writer
    // ==================================================================

    logic        write_half;
    logic [23:0] even_coefficient;
    logic        write_word;

    assign write_word = fft_valid & fft_index[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_half <= 1'b0;
        end else if (clear) begin
            write_half <= 1'b0;
        end else if (fft_valid && fft_last) begin
            write_half <= ~write_half;
        end
    end

    // Even coefficient waits for its odd partner
    always_ff @(posedge clk) begin
        if (fft_valid && !fft_index[0]) begin
            even_coefficient <= {fft_re, fft_im};
        end
    end

    // ==================================================================
    // Interlock
    // ==================================================================

    // The writer is counted ahead by the macros it has reserved less those the
    // reader has left. At 8 the next reservation would land in a macro whose
    // earlier block is still unread. Reservations are taken at the advance, ahead
    // of the FFT latency, so the decision never lags the write.
    logic [9:0] reserve_offset;
    logic [3:0] macros_ahead;
    logic       reserve;
    logic       writer_enters_macro;
    logic       reader_leaves_macro;

    assign reserve             = adv & fft_next_valid;
    assign writer_enters_macro = reserve & (reserve_offset == MACRO_LAST_COEF);
    assign adv_allow           = ~(fft_next_valid & (macros_ahead == AHEAD_LIMIT));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_offset <= '0;
            macros_ahead     <= '0;
        end else if (clear) begin
            reserve_offset <= '0;
            macros_ahead     <= '0;
        end else begin
            if (reserve) begin
                reserve_offset <= reserve_offset + 10'd1;
            end
            if (writer_enters_macro && !reader_leaves_macro) begin
                macros_ahead <= macros_ahead + 4'd1;
            end else if (reader_leaves_macro && !writer_enters_macro) begin
                macros_ahead <= macros_ahead - 4'd1;
            end
        end
    end

    // ==================================================================
    // Reader control
    // ==================================================================

    logic [1:0]  blocks_ready;
    logic        read_active;
    logic        read_phase;
    logic [10:0] read_word;
    logic        read_half;
    logic [3:0]  prefetch_reserved;
    logic        prefetch_pop;
    logic        issue_word;
    logic        issue_odd;
    logic        block_read_done;
    logic        block_start;

    // Phase 0 reads a word and the even map entry, phase 1 the odd map entry
    assign issue_word      = read_active & ~read_phase & (prefetch_reserved <= PREFETCH_LIMIT);
    assign issue_odd       = read_active & read_phase;
    assign block_read_done = issue_odd & (read_word == BLOCK_LAST_WORD);
    assign block_start     = (~read_active | block_read_done) & (blocks_ready != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_ready <= '0;
            read_active  <= 1'b0;
            read_phase   <= 1'b0;
            read_word    <= '0;
            read_half    <= 1'b0;
        end else if (clear) begin
            blocks_ready <= '0;
            read_active  <= 1'b0;
            read_phase   <= 1'b0;
            read_word    <= '0;
            read_half    <= 1'b0;
        end else begin
            if (alloc_done && !block_start) begin
                blocks_ready <= blocks_ready + 2'd1;
            end else if (block_start && !alloc_done) begin
                blocks_ready <= blocks_ready - 2'd1;
            end

            if (block_start) begin
                read_active <= 1'b1;
            end else if (block_read_done) begin
                read_active <= 1'b0;
            end

            if (issue_word) begin
                read_phase <= 1'b1;
            end else if (issue_odd) begin
                read_phase <= 1'b0;
            end

            // Word count wraps to 0 at the end of a block
            if (issue_odd) begin
                read_word <= read_word + 11'd1;
            end

            if (block_read_done) begin
                read_half <= ~read_half;
            end
        end
    end

    // Prefetch entries reserved, in flight or stored
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_reserved <= '0;
        end else if (clear) begin
            prefetch_reserved <= '0;
        end else if (issue_word && !prefetch_pop) begin
            prefetch_reserved <= prefetch_reserved + 4'd2;
        end else if (issue_word && prefetch_pop) begin
            prefetch_reserved <= prefetch_reserved + 4'd1;
        end else if (prefetch_pop) begin
            prefetch_reserved <= prefetch_reserved - 4'd1;
        end
    end

    // ==================================================================
    // Map read
    // ==================================================================

    logic [7:0] read_position;

    assign read_position = {read_word[6:0], read_phase};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_rd_en  <= 1'b0;
            map_rd_sel <= 1'b0;
        end else if (clear) begin
            map_rd_en  <= 1'b0;
            map_rd_sel <= 1'b0;
        end else begin
            map_rd_en  <= issue_word | issue_odd;
            map_rd_sel <= read_half;
        end
    end

    // Bin of a coefficient is its bit-reversed position in the segment
    always_ff @(posedge clk) begin
        if (issue_word || issue_odd) begin
            for (int i = 0; i < 8; i++) begin
                map_rd_addr[i] <= read_position[7-i];
            end
        end
    end

    // ==================================================================
    // Macro access registers
    // ==================================================================

    logic [7:0] macro_men;
    logic [7:0] macro_wen;
    logic [7:0] macro_ren;
    logic [8:0] macro_addr [8];
    logic [63:0] half_din [2];
    logic [7:0] write_here;
    logic [7:0] read_here;

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            write_here[m] = write_word & ({write_half, fft_index[11:10]} == 3'(m));
            read_here[m]  = issue_word & ({read_half, read_word[10:9]} == 3'(m));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men <= '0;
            macro_wen <= '0;
            macro_ren <= '0;
        end else if (clear) begin
            macro_men <= '0;
            macro_wen <= '0;
            macro_ren <= '0;
        end else begin
            macro_men <= write_here | read_here;
            macro_wen <= write_here;
            macro_ren <= read_here;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 8; m++) begin
            if (write_here[m]) begin
                macro_addr[m] <= fft_index[9:1];
            end else if (read_here[m]) begin
                macro_addr[m] <= read_word[8:0];
            end
        end
    end

    // Write data, one register a half
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (write_word && write_half == 1'(h)) begin
                half_din[h] <= {16'd0, fft_re, fft_im, even_coefficient};
            end
        end
    end

    // ==================================================================
    // Half clock gates and macros
    // ==================================================================

    logic [1:0]  half_access;
    logic [1:0]  half_access_d1;
    logic [1:0]  half_gate_enable;
    logic [1:0]  half_clk;
    logic [63:0] macro_rdata [8];

    // A read needs the macro edge and the capture flop edge after it
    assign half_access      = {|macro_men[7:4], |macro_men[3:0]};
    assign half_gate_enable = half_access | half_access_d1 | {2{bist_active}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_access_d1 <= '0;
        end else if (clear) begin
            half_access_d1 <= '0;
        end else begin
            half_access_d1 <= half_access;
        end
    end

    tbaq_clock_gate u_gate_half_0 (
        .clk         (clk),
        .enable      (half_gate_enable[0]),
        .test_enable (scan_en),
        .gclk        (half_clk[0])
    );

    tbaq_clock_gate u_gate_half_1 (
        .clk         (clk),
        .enable      (half_gate_enable[1]),
        .test_enable (scan_en),
        .gclk        (half_clk[1])
    );

    tbaq_sram_1p512x64 buf_0 (
        .clk       (half_clk[0]),
        .bist_sel  (bist_active),
        .men       (macro_men[0]),
        .wen       (macro_wen[0]),
        .ren       (macro_ren[0]),
        .addr      (macro_addr[0]),
        .din       (half_din[0]),
        .rdata     (macro_rdata[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_1 (
        .clk       (half_clk[0]),
        .bist_sel  (bist_active),
        .men       (macro_men[1]),
        .wen       (macro_wen[1]),
        .ren       (macro_ren[1]),
        .addr      (macro_addr[1]),
        .din       (half_din[0]),
        .rdata     (macro_rdata[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_2 (
        .clk       (half_clk[0]),
        .bist_sel  (bist_active),
        .men       (macro_men[2]),
        .wen       (macro_wen[2]),
        .ren       (macro_ren[2]),
        .addr      (macro_addr[2]),
        .din       (half_din[0]),
        .rdata     (macro_rdata[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen[2]),
        .bist_ren  (bist_ren[2]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_3 (
        .clk       (half_clk[0]),
        .bist_sel  (bist_active),
        .men       (macro_men[3]),
        .wen       (macro_wen[3]),
        .ren       (macro_ren[3]),
        .addr      (macro_addr[3]),
        .din       (half_din[0]),
        .rdata     (macro_rdata[3]),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen[3]),
        .bist_ren  (bist_ren[3]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_4 (
        .clk       (half_clk[1]),
        .bist_sel  (bist_active),
        .men       (macro_men[4]),
        .wen       (macro_wen[4]),
        .ren       (macro_ren[4]),
        .addr      (macro_addr[4]),
        .din       (half_din[1]),
        .rdata     (macro_rdata[4]),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen[4]),
        .bist_ren  (bist_ren[4]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_5 (
        .clk       (half_clk[1]),
        .bist_sel  (bist_active),
        .men       (macro_men[5]),
        .wen       (macro_wen[5]),
        .ren       (macro_ren[5]),
        .addr      (macro_addr[5]),
        .din       (half_din[1]),
        .rdata     (macro_rdata[5]),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen[5]),
        .bist_ren  (bist_ren[5]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_6 (
        .clk       (half_clk[1]),
        .bist_sel  (bist_active),
        .men       (macro_men[6]),
        .wen       (macro_wen[6]),
        .ren       (macro_ren[6]),
        .addr      (macro_addr[6]),
        .din       (half_din[1]),
        .rdata     (macro_rdata[6]),
        .bist_men  (bist_men[6]),
        .bist_wen  (bist_wen[6]),
        .bist_ren  (bist_ren[6]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p512x64 buf_7 (
        .clk       (half_clk[1]),
        .bist_sel  (bist_active),
        .men       (macro_men[7]),
        .wen       (macro_wen[7]),
        .ren       (macro_ren[7]),
        .addr      (macro_addr[7]),
        .din       (half_din[1]),
        .rdata     (macro_rdata[7]),
        .bist_men  (bist_men[7]),
        .bist_wen  (bist_wen[7]),
        .bist_ren  (bist_ren[7]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            bist_rdata[64*m +: 64] = macro_rdata[m];
        end
    end

    // ==================================================================
    // Read pipeline
    // ==================================================================

    // Tags follow each presented read to its data, two cycles later. The odd
    // coefficient is taken one cycle after the even one from the same capture
    // flops, which hold because the next read of that macro is two cycles on.
    logic       tag_valid [4];
    logic       tag_odd   [4];
    logic [2:0] tag_slot  [4];
    logic       tag_leave [4];
    logic       first_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                tag_valid[s] <= 1'b0;
            end
            first_read <= 1'b0;
        end else if (clear) begin
            for (int s = 0; s < 4; s++) begin
                tag_valid[s] <= 1'b0;
            end
            first_read <= 1'b0;
        end else begin
            tag_valid[0] <= issue_word | issue_odd;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
            tag_valid[3] <= tag_valid[2];
            first_read   <= issue_word & (read_word == 11'd0);
        end
    end

    always_ff @(posedge clk) begin
        tag_odd[0]   <= read_phase;
        tag_slot[0]  <= {read_half, read_word[10:9]};
        tag_leave[0] <= read_phase & (read_word[8:0] == MACRO_LAST_WORD);
        for (int s = 1; s < 4; s++) begin
            tag_odd[s]   <= tag_odd[s-1];
            tag_slot[s]  <= tag_slot[s-1];
            tag_leave[s] <= tag_leave[s-1];
        end
    end

    // The reader leaves a macro when the last coefficient of its last word is taken
    assign reader_leaves_macro = tag_valid[2] & tag_leave[2];

    // ==================================================================
    // Prefetch FIFO
    // ==================================================================

    logic [47:0]            half_word [2];
    logic [15:0]            map_entry;
    logic [47:0]            selected_word;
    logic [23:0]            selected_coefficient;
    logic [ENTRY_WIDTH-1:0] prefetch_head;
    logic                   prefetch_not_empty;
    logic [3:0]             prefetch_count;
    logic [11:0]            output_index;

    // Each half selects its macro into a register of its own, placed in its
    // channel, so that only one word a half leaves the channel. The stage
    // adds a cycle between a read and its push, which the reservation count
    // already covers.
    always_ff @(posedge clk) begin
        half_word[0] <= macro_rdata[{1'b0, tag_slot[2][1:0]}][47:0];
        half_word[1] <= macro_rdata[{1'b1, tag_slot[2][1:0]}][47:0];
        map_entry    <= map_rd_data;
    end

    assign selected_word        = half_word[tag_slot[3][2]];
    assign selected_coefficient = tag_odd[3] ? selected_word[47:24] : selected_word[23:0];

    tbaq_fifo #(
        .WIDTH (ENTRY_WIDTH),
        .DEPTH (PREFETCH_DEPTH)
    ) u_prefetch (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .push      (tag_valid[3]),
        .push_data ({selected_coefficient, map_entry}),
        .pop       (prefetch_pop),
        .head_data (prefetch_head),
        .not_empty (prefetch_not_empty),
        .count     (prefetch_count)
    );

    assign prefetch_pop = prefetch_not_empty & rd_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_index <= '0;
        end else if (clear) begin
            output_index <= '0;
        end else if (prefetch_pop) begin
            output_index <= output_index + 12'd1;
        end
    end

    assign rd_valid = prefetch_not_empty;
    assign rd_re    = prefetch_head[39:28];
    assign rd_im    = prefetch_head[27:16];
    assign rd_map   = prefetch_head[15:0];
    assign rd_index = output_index;
    assign rd_first = (output_index == 12'd0);
    assign rd_last  = (output_index == BLOCK_LAST_COEF);

    // ==================================================================
    // Checks
    // ==================================================================

    // Back-pressure delays every later block by as much as it held the reader,
    // so the window is checked only while the stream has run free since the
    // reader last drained.
    logic [11:0] write_expected;
    logic [9:0]  window_age;
    logic        window_exempt;
    logic        reader_drained;

    assign reader_drained = ~read_active & (blocks_ready == 2'd0) & (prefetch_reserved == 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_expected <= '0;
            window_age     <= '0;
            window_exempt  <= 1'b0;
        end else if (clear) begin
            write_expected <= '0;
            window_age     <= '0;
            window_exempt  <= 1'b0;
        end else begin
            if (rd_valid && !rd_ready) begin
                window_exempt <= 1'b1;
            end else if (reader_drained) begin
                window_exempt <= 1'b0;
            end

            if (fft_valid) begin
                write_expected <= write_expected + 12'd1;
            end
            if (fft_valid && fft_last) begin
                window_age <= 10'd1;
            end else if (first_read) begin
                window_age <= '0;
            end else if (window_age != 10'd0) begin
                window_age <= window_age + 10'd1;
            end

            // Window from a block's last FFT output to its first buffer read
            assert (window_exempt || window_age <= 10'(WINDOW_CYCLES));

            // FFT output arrives in whole blocks in coefficient order
            assert (!fft_valid || fft_index == write_expected);
            assert (!fft_valid || fft_last == (fft_index == BLOCK_LAST_COEF));

            // Writer never enters a macro that the reader still needs
            assert (!(reserve && macros_ahead == AHEAD_LIMIT));
            assert ((write_here & read_here) == 8'd0);

            // Ready count and prefetch accounting
            assert (!(alloc_done && blocks_ready == 2'd2 && !block_start));
            assert (prefetch_count <= prefetch_reserved);
        end
    end

endmodule
