// ======================================================================
// tbaq_power.sv
// Bin power sums in ping-pong two-port macros
// ======================================================================

module tbaq_power (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // FFT output
    input  logic        fft_valid,
    input  logic [11:0] fft_re,
    input  logic [11:0] fft_im,
    input  logic [11:0] fft_index,
    input  logic        fft_last,

    // Finished sums
    output logic        sums_ready,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr_a,
    input  logic [7:0]  rd_addr_b,
    output logic [31:0] rd_data_a,
    output logic [31:0] rd_data_b,

    // Memory BIST
    input  logic        bist_active,
    input  logic [1:0]  bist_a_men,
    input  logic [1:0]  bist_a_wen,
    input  logic [1:0]  bist_a_ren,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic [1:0]  bist_b_men,
    input  logic [1:0]  bist_b_wen,
    input  logic [1:0]  bist_b_ren,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    output logic [63:0] bist_rdata_a,
    output logic [63:0] bist_rdata_b
);

    // ==================================================================
    // Accumulation pipeline
    // ==================================================================

    logic       active_sel;
    logic [7:0] bin;

    // Bit-reversed position
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            bin[i] = fft_index[7 - i];
        end
    end

    // Stage 1: partial squares, sum read on port A
    logic       s1_valid;
    logic       s1_first;
    logic       s1_last;
    logic       s1_sel;
    logic [7:0] s1_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_first   <= 1'b0;
            s1_last    <= 1'b0;
            s1_sel     <= 1'b0;
            active_sel <= 1'b0;
        end else if (clear) begin
            s1_valid   <= 1'b0;
            s1_first   <= 1'b0;
            s1_last    <= 1'b0;
            s1_sel     <= 1'b0;
            active_sel <= 1'b0;
        end else begin
            s1_valid <= fft_valid;
            s1_first <= fft_valid && fft_index[11:8] == 4'd0;
            s1_last  <= fft_valid && fft_last;
            s1_sel   <= active_sel;
            if (fft_valid && fft_last) begin
                active_sel <= !active_sel;
            end
        end
    end

    always_ff @(posedge clk) begin
        s1_bin <= bin;
    end

    logic [22:0] square_re;
    logic [22:0] square_im;

    tbaq_power_square u_square_re (
        .clk    (clk),
        .value  (fft_re),
        .square (square_re)
    );

    tbaq_power_square u_square_im (
        .clk    (clk),
        .value  (fft_im),
        .square (square_im)
    );

    // Stage 2: squares
    logic       s2_valid;
    logic       s2_first;
    logic       s2_last;
    logic       s2_sel;
    logic [7:0] s2_bin;

    // Stage 3: bin power, stored sum arrives from the capture flops
    logic        s3_valid;
    logic        s3_first;
    logic        s3_last;
    logic        s3_sel;
    logic [7:0]  s3_bin;
    logic [23:0] s3_power;

    // Stage 4: new sum written on port B
    logic        s4_valid;
    logic        s4_last;
    logic        s4_sel;
    logic [7:0]  s4_bin;
    logic [31:0] s4_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_last  <= 1'b0;
            s2_sel   <= 1'b0;
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last  <= 1'b0;
            s3_sel   <= 1'b0;
            s4_valid <= 1'b0;
            s4_last  <= 1'b0;
            s4_sel   <= 1'b0;
        end else if (clear) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_last  <= 1'b0;
            s2_sel   <= 1'b0;
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last  <= 1'b0;
            s3_sel   <= 1'b0;
            s4_valid <= 1'b0;
            s4_last  <= 1'b0;
            s4_sel   <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_last  <= s1_last;
            s2_sel   <= s1_sel;
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_last  <= s2_last;
            s3_sel   <= s2_sel;
            s4_valid <= s3_valid;
            s4_last  <= s3_last;
            s4_sel   <= s3_sel;
        end
    end

    logic [31:0] stored_sum;
    logic [31:0] a_rdata [2];
    logic [31:0] b_rdata [2];

    // Segment 0 starts the sum, so its stored value is never read
    assign stored_sum = s3_first ? 32'd0 : a_rdata[s3_sel];

    always_ff @(posedge clk) begin
        s2_bin   <= s1_bin;
        s3_bin   <= s2_bin;
        s3_power <= {1'b0, square_re} + {1'b0, square_im};
        s4_bin   <= s3_bin;
        s4_sum   <= stored_sum + {8'd0, s3_power};
    end

    // ==================================================================
    // Block end and readout
    // ==================================================================

    logic read_sel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_ready <= 1'b0;
            read_sel   <= 1'b0;
        end else if (clear) begin
            sums_ready <= 1'b0;
            read_sel   <= 1'b0;
        end else begin
            sums_ready <= s4_valid && s4_last;
            if (s4_valid && s4_last) begin
                read_sel <= s4_sel;
            end
        end
    end

    assign rd_data_a = a_rdata[read_sel];
    assign rd_data_b = b_rdata[read_sel];

    // ==================================================================
    // Sum macros
    // ==================================================================

    logic [1:0] accumulate_read;
    logic [1:0] accumulate_write;
    logic [1:0] readout;
    logic [1:0] a_men;
    logic [1:0] a_ren;
    logic [7:0] a_addr [2];
    logic [1:0] b_men;
    logic [1:0] b_wen;
    logic [1:0] b_ren;
    logic [7:0] b_addr [2];

    // Port selection per macro
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            accumulate_read[i]  = s1_valid && s1_sel == 1'(i);
            accumulate_write[i] = s4_valid && s4_sel == 1'(i);
            readout[i]          = rd_en && read_sel == 1'(i);
            a_men[i]            = (accumulate_read[i] && !s1_first) || readout[i];
            a_ren[i]            = a_men[i];
            a_addr[i]           = accumulate_read[i] ? s1_bin : rd_addr_a;
            b_men[i]            = accumulate_write[i] || readout[i];
            b_wen[i]            = accumulate_write[i];
            b_ren[i]            = readout[i];
            b_addr[i]           = accumulate_write[i] ? s4_bin : rd_addr_b;
        end
    end

    tbaq_sram_2p256x32 power_0 (
        .clk         (clk),
        .bist_sel    (bist_active),
        .a_men       (a_men[0]),
        .a_wen       (1'b0),
        .a_ren       (a_ren[0]),
        .a_addr      (a_addr[0]),
        .a_din       (32'd0),
        .a_rdata     (a_rdata[0]),
        .b_men       (b_men[0]),
        .b_wen       (b_wen[0]),
        .b_ren       (b_ren[0]),
        .b_addr      (b_addr[0]),
        .b_din       (s4_sum),
        .b_rdata     (b_rdata[0]),
        .bist_a_men  (bist_a_men[0]),
        .bist_a_wen  (bist_a_wen[0]),
        .bist_a_ren  (bist_a_ren[0]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men[0]),
        .bist_b_wen  (bist_b_wen[0]),
        .bist_b_ren  (bist_b_ren[0]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din)
    );

    tbaq_sram_2p256x32 power_1 (
        .clk         (clk),
        .bist_sel    (bist_active),
        .a_men       (a_men[1]),
        .a_wen       (1'b0),
        .a_ren       (a_ren[1]),
        .a_addr      (a_addr[1]),
        .a_din       (32'd0),
        .a_rdata     (a_rdata[1]),
        .b_men       (b_men[1]),
        .b_wen       (b_wen[1]),
        .b_ren       (b_ren[1]),
        .b_addr      (b_addr[1]),
        .b_din       (s4_sum),
        .b_rdata     (b_rdata[1]),
        .bist_a_men  (bist_a_men[1]),
        .bist_a_wen  (bist_a_wen[1]),
        .bist_a_ren  (bist_a_ren[1]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men[1]),
        .bist_b_wen  (bist_b_wen[1]),
        .bist_b_ren  (bist_b_ren[1]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din)
    );

    assign bist_rdata_a = {a_rdata[1], a_rdata[0]};
    assign bist_rdata_b = {b_rdata[1], b_rdata[0]};

    // ==================================================================
    // Assertions
    // ==================================================================

    // The readout only touches the finished macro
    assert property (@(posedge clk) clear || !rd_en || !(accumulate_read[read_sel] || accumulate_write[read_sel]));

endmodule
