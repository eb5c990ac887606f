// ======================================================================
// tbaq_alloc.sv
// Water-filling bit allocator and bit and scale maps
// ======================================================================

module tbaq_alloc #(
    parameter int LANES = tbaq_pkg::ALLOC_LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,

    // Power sums
    input  logic        sums_ready,
    output logic        pw_rd_en,
    output logic [7:0]  pw_rd_addr_a,
    output logic [7:0]  pw_rd_addr_b,
    input  logic [31:0] pw_rd_data_a,
    input  logic [31:0] pw_rd_data_b,

    // Block information
    input  logic        blk_info_valid,
    input  logic [15:0] blk_index,
    input  logic [4:0]  blk_real_segs,
    input  logic        blk_flushed,
    input  logic        blk_frame_err,
    input  logic [16:0] cfg_budget,

    // Map read by the buffer reader
    input  logic        map_rd_en,
    input  logic        map_rd_sel,
    input  logic [7:0]  map_rd_addr,
    output logic [15:0] map_rd_data,

    // Result and header fields
    output logic        alloc_done,
    output logic        alloc_busy,
    output logic [15:0] hdr_index,
    output logic [16:0] hdr_budget,
    output logic [8:0]  hdr_k,
    output logic [16:0] hdr_bits,
    output logic [4:0]  hdr_real_segs,
    output logic        hdr_flushed,
    output logic        hdr_frame_err,
    output logic [7:0]  hdr_m,

    // Memory BIST
    input  logic        bist_active,
    input  logic [1:0]  bist_men,
    input  logic [1:0]  bist_wen,
    input  logic [1:0]  bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [15:0] bist_din,
    output logic [31:0] bist_rdata
);

    // ==================================================================
    // Sizes and schedule
    // ==================================================================

    // Ring rows, each holding the levels of bins q and q + 128
    localparam int ROWS         = 128;
    localparam int GROUPS       = LANES / 4;
    localparam int ITER_CYCLES  = 256 / LANES;
    localparam int ITER_PERIOD  = ITER_CYCLES + 4;
    localparam int COUNT_WIDTH  = 6;

    // Cycles after sums_ready, fixed by the control below
    localparam int FILL_LAST    = 130;
    localparam int SEARCH_START = 133;
    localparam int MAP_START    = SEARCH_START + 9 * ITER_PERIOD;

    // The ring turns one row every busy cycle, so at the map pass bin t
    // always passes this row (t mod 128 in the row, t >= 128 in the high half).
    localparam int MAP_ROW      = (8 * ROWS + FILL_LAST + 1 - MAP_START) % ROWS;

    // ==================================================================
    // Block information and budget
    // ==================================================================

    logic        busy;
    logic        start;
    logic [16:0] budget;

    assign start = sums_ready && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_index     <= 16'd0;
            hdr_real_segs <= 5'd0;
            hdr_flushed   <= 1'b0;
            hdr_frame_err <= 1'b0;
            budget        <= 17'd0;
        end else if (clear) begin
            hdr_index     <= 16'd0;
            hdr_real_segs <= 5'd0;
            hdr_flushed   <= 1'b0;
            hdr_frame_err <= 1'b0;
            budget        <= 17'd0;
        end else begin
            if (blk_info_valid) begin
                hdr_index     <= blk_index;
                hdr_real_segs <= blk_real_segs;
                hdr_flushed   <= blk_flushed;
                hdr_frame_err <= blk_frame_err;
            end
            if (start) begin
                budget <= cfg_budget;
            end
        end
    end

    assign hdr_budget = budget;

    // ==================================================================
    // Power readout
    // ==================================================================

    logic [6:0] read_count;
    logic [4:1] read_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pw_rd_en   <= 1'b0;
            read_count <= 7'd0;
            read_delay <= 4'd0;
        end else if (clear) begin
            pw_rd_en   <= 1'b0;
            read_count <= 7'd0;
            read_delay <= 4'd0;
        end else begin
            if (start) begin
                pw_rd_en <= 1'b1;
            end else if (read_count == 7'd127) begin
                pw_rd_en <= 1'b0;
            end
            if (pw_rd_en) begin
                read_count <= read_count + 7'd1;
            end
            read_delay <= {read_delay[3:1], pw_rd_en};
        end
    end

    assign pw_rd_addr_a = {1'b0, read_count};
    assign pw_rd_addr_b = {1'b1, read_count};

    // Read data phases
    logic fill;
    logic max_update;
    logic max_first;
    logic search_load;

    assign fill        = read_delay[2];
    assign max_update  = read_delay[3];
    assign max_first   = read_delay[3] && !read_delay[4];
    assign search_load = read_delay[4] && !read_delay[3];

    // ==================================================================
    // Level ring on the gated clock
    // ==================================================================

    logic search_clk;

    tbaq_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy || bist_active),
        .test_enable (scan_en),
        .gclk        (search_clk)
    );

    logic [7:0]  level_low;
    logic [7:0]  level_high;
    logic [15:0] ring [ROWS];

    tbaq_alloc_log2 u_log2_low (
        .value (pw_rd_data_a),
        .level (level_low)
    );

    tbaq_alloc_log2 u_log2_high (
        .value (pw_rd_data_b),
        .level (level_high)
    );

    // Rotate one row a cycle, loading the new levels at the top during the readout
    always_ff @(posedge search_clk) begin
        for (int row = 0; row < ROWS - 1; row++) begin
            ring[row] <= ring[row + 1];
        end
        ring[ROWS - 1] <= fill ? {level_high, level_low} : ring[0];
    end

    // ==================================================================
    // Block maximum
    // ==================================================================

    logic [7:0] level_max;
    logic [7:0] max_base;
    logic [7:0] top_low;
    logic [7:0] top_high;

    assign max_base = max_first ? 8'd0 : level_max;
    assign top_low  = ring[ROWS - 1][7:0];
    assign top_high = ring[ROWS - 1][15:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_max <= 8'd0;
        end else if (clear) begin
            level_max <= 8'd0;
        end else if (max_update) begin
            if (top_low >= top_high && top_low >= max_base) begin
                level_max <= top_low;
            end else if (top_high >= max_base) begin
                level_max <= top_high;
            end else begin
                level_max <= max_base;
            end
        end
    end

    assign hdr_m = level_max;

    // ==================================================================
    // Bit count of one bin
    // ==================================================================

    // offset is k - M, so that L - W(k) + 8 = L + offset
    function automatic logic [3:0] bit_count(input logic [7:0] level, input logic [9:0] offset);
        logic [6:0] sixteenths;
        sixteenths = 7'(({3'd0, level} + {offset[9], offset}) >> 4);
        if (sixteenths[6]) begin
            bit_count = 4'd0;
        end else if (sixteenths[5:3] != 3'd0) begin
            bit_count = 4'd8;
        end else begin
            bit_count = {1'b0, sixteenths[2:0]};
        end
    endfunction

    // ==================================================================
    // Search lanes on the gated clock
    // ==================================================================

    logic [9:0]  offset;
    logic [3:0]  lane_bits [LANES];
    logic [5:0]  group_bits [GROUPS];
    logic [7:0]  cycle_bits;
    logic [11:0] total_bits;
    logic        searching;
    logic        accumulate;
    logic        accumulate_first;

    // Round and clamp. Lane taps sit ITER_CYCLES rows apart, so any run of ITER_CYCLES
    // cycles sees every row once, and the iteration may start at any ring position.
    always_ff @(posedge search_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_bits[lane] <= bit_count(ring[(lane / 2) * ITER_CYCLES][8 * (lane % 2) +: 8], offset);
        end
    end

    // Adder tree
    always_ff @(posedge search_clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            group_bits[group] <= 6'(lane_bits[4 * group])     + 6'(lane_bits[4 * group + 1])
                               + 6'(lane_bits[4 * group + 2]) + 6'(lane_bits[4 * group + 3]);
        end
    end

    logic [7:0] group_sum;

    always_comb begin
        group_sum = 8'd0;
        for (int group = 0; group < GROUPS; group++) begin
            group_sum = group_sum + 8'(group_bits[group]);
        end
    end

    always_ff @(posedge search_clk) begin
        cycle_bits <= group_sum;
    end

    // Accumulation over the iteration
    always_ff @(posedge search_clk) begin
        if (accumulate) begin
            total_bits <= (accumulate_first ? 12'd0 : total_bits) + 12'(cycle_bits);
        end
    end

    // ==================================================================
    // Binary search control
    // ==================================================================

    logic [COUNT_WIDTH-1:0] iter_count;
    logic [3:0]             iteration;
    logic [8:0]             trial_bit;
    logic [8:0]             trial;
    logic [8:0]             next_bit;
    logic [8:0]             k_kept;
    logic [11:0]            bits_kept;
    logic [9:0]             offset_fit;
    logic [9:0]             offset_fail;
    logic                   decide;
    logic                   fit;
    logic                   mapping;
    logic [7:0]             map_count;

    assign trial    = k_kept | trial_bit;
    assign next_bit = trial_bit >> 1;
    assign decide   = searching && iter_count == COUNT_WIDTH'(ITER_CYCLES + 3);
    assign fit      = total_bits <= budget[16:5];

    // Totals of the trial pass through the tree three cycles after the lanes
    assign accumulate       = searching && iter_count >= COUNT_WIDTH'(3) && iter_count <= COUNT_WIDTH'(ITER_CYCLES + 2);
    assign accumulate_first = iter_count == COUNT_WIDTH'(3);

    // Offsets of both outcomes, ready long before the decision
    always_ff @(posedge clk) begin
        offset_fit  <= {1'b0, trial | next_bit} - {2'd0, level_max};
        offset_fail <= {1'b0, k_kept | next_bit} - {2'd0, level_max};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching  <= 1'b0;
            iter_count <= '0;
            iteration  <= 4'd0;
            trial_bit  <= 9'd0;
            k_kept     <= 9'd0;
            bits_kept  <= 12'd0;
            offset     <= 10'd0;
            mapping    <= 1'b0;
            map_count  <= 8'd0;
        end else if (clear) begin
            searching  <= 1'b0;
            iter_count <= '0;
            iteration  <= 4'd0;
            trial_bit  <= 9'd0;
            k_kept     <= 9'd0;
            bits_kept  <= 12'd0;
            offset     <= 10'd0;
            mapping    <= 1'b0;
            map_count  <= 8'd0;
        end else begin
            if (search_load) begin
                searching  <= 1'b1;
                iter_count <= '0;
                iteration  <= 4'd0;
                trial_bit  <= 9'h100;
                k_kept     <= 9'd0;
                bits_kept  <= 12'd0;
                offset     <= 10'h100 - {2'd0, level_max};
            end else if (decide) begin
                iter_count <= '0;
                iteration  <= iteration + 4'd1;
                trial_bit  <= next_bit;
                if (fit) begin
                    k_kept    <= trial;
                    bits_kept <= total_bits;
                    offset    <= offset_fit;
                end else begin
                    offset    <= offset_fail;
                end
                if (iteration == 4'd8) begin
                    searching <= 1'b0;
                    mapping   <= 1'b1;
                end
            end else if (searching) begin
                iter_count <= iter_count + COUNT_WIDTH'(1);
            end

            if (mapping) begin
                map_count <= map_count + 8'd1;
                if (map_count == 8'd255) begin
                    mapping <= 1'b0;
                end
            end
        end
    end

    assign hdr_k    = k_kept;
    assign hdr_bits = {bits_kept, 5'd0};

    // ==================================================================
    // Map pass
    // ==================================================================

    function automatic logic [7:0] mantissa(input logic [3:0] fraction);
        case (fraction)
            4'd0:    mantissa = 8'd0;
            4'd1:    mantissa = 8'd11;
            4'd2:    mantissa = 8'd23;
            4'd3:    mantissa = 8'd36;
            4'd4:    mantissa = 8'd48;
            4'd5:    mantissa = 8'd62;
            4'd6:    mantissa = 8'd76;
            4'd7:    mantissa = 8'd91;
            4'd8:    mantissa = 8'd106;
            4'd9:    mantissa = 8'd122;
            4'd10:   mantissa = 8'd139;
            4'd11:   mantissa = 8'd156;
            4'd12:   mantissa = 8'd175;
            4'd13:   mantissa = 8'd194;
            4'd14:   mantissa = 8'd214;
            default: mantissa = 8'd234;
        endcase
    endfunction

    logic [7:0] segs_level;
    logic [7:0] scale_base;
    logic [7:0] map_level;

    tbaq_alloc_log2 u_log2_segs (
        .value ({27'd0, hdr_real_segs}),
        .level (segs_level)
    );

    assign scale_base = 8'd8 + segs_level;
    assign map_level  = map_count[7] ? ring[MAP_ROW][15:8] : ring[MAP_ROW][7:0];

    // Stage 1: bit count and scale in sixteenths of an octave
    logic       m1_valid;
    logic [7:0] m1_addr;
    logic [3:0] m1_bits;
    logic [7:0] m1_scale;

    // Stage 2: entry registered at the map inputs
    logic [1:0]  map_write;
    logic [7:0]  map_addr;
    logic [15:0] map_data;
    logic        write_sel;
    logic        last_write;

    assign last_write = map_write != 2'd0 && map_addr == 8'd255;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid   <= 1'b0;
            map_write  <= 2'd0;
            write_sel  <= 1'b0;
            busy       <= 1'b0;
            alloc_done <= 1'b0;
        end else if (clear) begin
            m1_valid   <= 1'b0;
            map_write  <= 2'd0;
            write_sel  <= 1'b0;
            busy       <= 1'b0;
            alloc_done <= 1'b0;
        end else begin
            m1_valid     <= mapping;
            map_write[0] <= m1_valid && !write_sel;
            map_write[1] <= m1_valid && write_sel;
            alloc_done   <= last_write;
            if (start) begin
                busy <= 1'b1;
            end else if (last_write) begin
                busy <= 1'b0;
            end
            if (last_write) begin
                write_sel <= !write_sel;
            end
        end
    end

    always_ff @(posedge clk) begin
        m1_addr  <= map_count;
        m1_bits  <= bit_count(map_level, offset);
        m1_scale <= scale_base - map_level;
        map_addr <= m1_addr;
        map_data <= {m1_bits, m1_scale[7:4] + 4'd13, mantissa(m1_scale[3:0])};
    end

    assign alloc_busy = busy;

    // ==================================================================
    // Maps
    // ==================================================================

    logic [1:0]  map_read;
    logic [1:0]  map_men;
    logic [7:0]  map_port_addr [2];
    logic [15:0] map_rdata [2];
    logic [2:1]  read_sel_delay;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            map_read[i]      = map_rd_en && map_rd_sel == 1'(i);
            map_men[i]       = map_write[i] || map_read[i];
            map_port_addr[i] = map_write[i] ? map_addr : map_rd_addr;
        end
    end

    tbaq_sram_1p256x16 map_0 (
        .clk       (clk),
        .bist_sel  (bist_active),
        .men       (map_men[0]),
        .wen       (map_write[0]),
        .ren       (map_read[0]),
        .addr      (map_port_addr[0]),
        .din       (map_data),
        .rdata     (map_rdata[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tbaq_sram_1p256x16 map_1 (
        .clk       (clk),
        .bist_sel  (bist_active),
        .men       (map_men[1]),
        .wen       (map_write[1]),
        .ren       (map_read[1]),
        .addr      (map_port_addr[1]),
        .din       (map_data),
        .rdata     (map_rdata[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Read data select follows the read by the two cycles of the capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sel_delay <= 2'd0;
        end else begin
            read_sel_delay <= {read_sel_delay[1], map_rd_sel};
        end
    end

    assign map_rd_data = map_rdata[read_sel_delay[2]];
    assign bist_rdata  = {map_rdata[1], map_rdata[0]};

    // ==================================================================
    // Assertions
    // ==================================================================

    // A map is never read and written in one cycle
    assert property (@(posedge clk) clear || !map_rd_en || !map_write[map_rd_sel]);

    // Blocks come at least 4,096 cycles apart, far longer than an allocation
    assert property (@(posedge clk) clear || !sums_ready || !busy);

endmodule
