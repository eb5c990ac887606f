// ======================================================================
// tbaq_fft.sv
// Radix-2 squared single-path delay feedback FFT
// ======================================================================

module tbaq_fft (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Advances from ingest
    input  logic        adv,
    input  logic        adv_data,
    input  logic [7:0]  adv_i,
    input  logic [7:0]  adv_q,
    input  logic        restart,
    output logic        fft_owed,
    output logic        fft_next_valid,

    // Coefficients
    output logic        out_valid,
    output logic [11:0] out_re,
    output logic [11:0] out_im,
    output logic [11:0] out_index,
    output logic        out_last,

    // Memory BIST
    input  logic        bist_active,
    input  logic [2:0]  bist_a_men,
    input  logic [2:0]  bist_a_wen,
    input  logic [2:0]  bist_a_ren,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic [2:0]  bist_b_men,
    input  logic [2:0]  bist_b_wen,
    input  logic [2:0]  bist_b_ren,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    output logic [95:0] bist_rdata_a,
    output logic [95:0] bist_rdata_b
);

    // Advances from a segment's first sample to its first coefficient:
    // 255 in the delays and 13 in the stage and multiplier registers
    localparam logic [8:0] LATENCY = 9'd268;

    // ------------------------------------------------------------------
    // Position counters
    // ------------------------------------------------------------------

    // Each counter gives the in-segment position of the element at one
    // point of the pipeline, so control bits come straight from flops.
    // Counter k runs offset(k) advances behind the input position.
    localparam int STAGE_1     = 0;
    localparam int STAGE_2     = 1;
    localparam int EXPONENT_0  = 2;
    localparam int STAGE_3     = 3;
    localparam int STAGE_4     = 4;
    localparam int EXPONENT_1  = 5;
    localparam int STAGE_5     = 6;
    localparam int STAGE_6     = 7;
    localparam int EXPONENT_2  = 8;
    localparam int STAGE_7     = 9;
    localparam int STAGE_8     = 10;
    localparam int COUNTERS    = 11;

    function automatic logic [7:0] offset(input int k);
        case (k)
            STAGE_1:    offset = 8'd0;
            STAGE_2:    offset = 8'd129;
            EXPONENT_0: offset = 8'd192;    // one advance ahead of its factor
            STAGE_3:    offset = 8'd196;
            STAGE_4:    offset = 8'd229;
            EXPONENT_1: offset = 8'd244;
            STAGE_5:    offset = 8'd248;
            STAGE_6:    offset = 8'd1;      // 257 modulo 256
            EXPONENT_2: offset = 8'd4;
            STAGE_7:    offset = 8'd8;
            default:    offset = 8'd11;
        endcase
    endfunction

    logic [7:0] position_q [COUNTERS];

    for (genvar k = 0; k < COUNTERS; k++) begin : g_position
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                position_q[k] <= 8'd0 - offset(k);
            end else if (clear || restart) begin
                position_q[k] <= 8'd0 - offset(k);
            end else if (adv) begin
                position_q[k] <= position_q[k] + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output validity
    // ------------------------------------------------------------------

    // Since each restart the ingest sends block data first and tail zeros
    // after, so an output is valid once LATENCY advances have passed and
    // while block data remains inside the pipeline. Both flags are decided
    // from the next counts, because they gate the advance of the ingest and
    // the buffer interlock, whose net fans out to every pipeline register.
    logic [8:0]  lead_q;
    logic [8:0]  owed_count_q;
    logic [8:0]  lead_next;
    logic [8:0]  owed_count_next;
    logic        emit_q;
    logic        owed_q;
    logic [11:0] emit_count_q;

    always_comb begin
        lead_next       = lead_q;
        owed_count_next = owed_count_q;
        if (clear || restart) begin
            lead_next       = LATENCY;
            owed_count_next = 9'd0;
        end else if (adv) begin
            if (lead_q != 9'd0) begin
                lead_next = lead_q - 9'd1;
            end
            owed_count_next = owed_count_q + {8'd0, adv_data} - {8'd0, emit_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_q       <= LATENCY;
            owed_count_q <= 9'd0;
            emit_q       <= 1'b0;
            owed_q       <= 1'b0;
        end else begin
            lead_q       <= lead_next;
            owed_count_q <= owed_count_next;
            emit_q       <= (lead_next == 9'd0) && (owed_count_next != 9'd0);
            owed_q       <= owed_count_next != 9'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_count_q <= 12'd0;
        end else if (clear || restart) begin
            emit_count_q <= 12'd0;
        end else if (adv && emit_q) begin
            emit_count_q <= emit_count_q + 12'd1;
        end
    end

    assign fft_owed       = owed_q;
    assign fft_next_valid = emit_q;

    // ------------------------------------------------------------------
    // Delay lines
    // ------------------------------------------------------------------

    logic [11:0] feed_re  [8];
    logic [11:0] feed_im  [8];
    logic [11:0] delay_re [8];
    logic [11:0] delay_im [8];

    // SRAM delays 128, 64, 32
    logic        write_en   [3];
    logic [7:0]  write_addr [3];
    logic [31:0] write_data [3];
    logic        read_en    [3];
    logic [7:0]  read_addr  [3];
    logic [31:0] read_data  [3];
    logic [31:0] port_a_data [3];

    for (genvar m = 0; m < 3; m++) begin : g_sram_delay
        tbaq_fft_sram_delay #(
            .ADDR_WIDTH (7 - m)
        ) u_delay (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (clear),
            .adv        (adv),
            .feed_re    (feed_re[m]),
            .feed_im    (feed_im[m]),
            .delay_re   (delay_re[m]),
            .delay_im   (delay_im[m]),
            .write_en   (write_en[m]),
            .write_addr (write_addr[m]),
            .write_data (write_data[m]),
            .read_en    (read_en[m]),
            .read_addr  (read_addr[m]),
            .read_data  (read_data[m][23:0])
        );

        assign bist_rdata_a[32*m +: 32] = port_a_data[m];
        assign bist_rdata_b[32*m +: 32] = read_data[m];
    end

    tbaq_sram_2p256x32 fft_d128 (
        .clk         (clk),
        .bist_sel    (bist_active),
        .a_men       (write_en[0]),
        .a_wen       (write_en[0]),
        .a_ren       (1'b0),
        .a_addr      (write_addr[0]),
        .a_din       (write_data[0]),
        .a_rdata     (port_a_data[0]),
        .b_men       (read_en[0]),
        .b_wen       (1'b0),
        .b_ren       (read_en[0]),
        .b_addr      (read_addr[0]),
        .b_din       (32'd0),
        .b_rdata     (read_data[0]),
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

    tbaq_sram_2p256x32 fft_d64 (
        .clk         (clk),
        .bist_sel    (bist_active),
        .a_men       (write_en[1]),
        .a_wen       (write_en[1]),
        .a_ren       (1'b0),
        .a_addr      (write_addr[1]),
        .a_din       (write_data[1]),
        .a_rdata     (port_a_data[1]),
        .b_men       (read_en[1]),
        .b_wen       (1'b0),
        .b_ren       (read_en[1]),
        .b_addr      (read_addr[1]),
        .b_din       (32'd0),
        .b_rdata     (read_data[1]),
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

    tbaq_sram_2p256x32 fft_d32 (
        .clk         (clk),
        .bist_sel    (bist_active),
        .a_men       (write_en[2]),
        .a_wen       (write_en[2]),
        .a_ren       (1'b0),
        .a_addr      (write_addr[2]),
        .a_din       (write_data[2]),
        .a_rdata     (port_a_data[2]),
        .b_men       (read_en[2]),
        .b_wen       (1'b0),
        .b_ren       (read_en[2]),
        .b_addr      (read_addr[2]),
        .b_din       (32'd0),
        .b_rdata     (read_data[2]),
        .bist_a_men  (bist_a_men[2]),
        .bist_a_wen  (bist_a_wen[2]),
        .bist_a_ren  (bist_a_ren[2]),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men[2]),
        .bist_b_wen  (bist_b_wen[2]),
        .bist_b_ren  (bist_b_ren[2]),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din)
    );

    // Register delays 16 to 1
    for (genvar s = 3; s < 8; s++) begin : g_register_delay
        tbaq_fft_delay #(
            .DEPTH (128 >> s)
        ) u_delay (
            .clk      (clk),
            .adv      (adv),
            .feed_re  (feed_re[s]),
            .feed_im  (feed_im[s]),
            .delay_re (delay_re[s]),
            .delay_im (delay_im[s])
        );
    end

    // ------------------------------------------------------------------
    // Butterfly stages and twiddles
    // ------------------------------------------------------------------

    logic [11:0] stage_in_re  [8];
    logic [11:0] stage_in_im  [8];
    logic [11:0] stage_out_re [8];
    logic [11:0] stage_out_im [8];
    logic [12:0] stage_sum    [4];

    assign stage_in_re[0] = {{4{adv_i[7]}}, adv_i};
    assign stage_in_im[0] = {{4{adv_q[7]}}, adv_q};

    for (genvar p = 0; p < 4; p++) begin : g_pair
        localparam int FIRST  = 2 * p;
        localparam int SECOND = 2 * p + 1;
        localparam int HALF   = 7 - FIRST;

        tbaq_fft_bf2i u_bf2i (
            .clk         (clk),
            .adv         (adv),
            .second_half (position_q[p == 0 ? STAGE_1 : p == 1 ? STAGE_3 : p == 2 ? STAGE_5 : STAGE_7][HALF]),
            .in_re       (stage_in_re[FIRST]),
            .in_im       (stage_in_im[FIRST]),
            .delay_re    (delay_re[FIRST]),
            .delay_im    (delay_im[FIRST]),
            .feed_re     (feed_re[FIRST]),
            .feed_im     (feed_im[FIRST]),
            .out_re      (stage_out_re[FIRST]),
            .out_im      (stage_out_im[FIRST])
        );

        assign stage_in_re[SECOND] = stage_out_re[FIRST];
        assign stage_in_im[SECOND] = stage_out_im[FIRST];

        tbaq_fft_bf2ii #(
            .SUM_OUTPUT (p < 2)
        ) u_bf2ii (
            .clk         (clk),
            .adv         (adv),
            .second_half (position_q[p == 0 ? STAGE_2 : p == 1 ? STAGE_4 : p == 2 ? STAGE_6 : STAGE_8][HALF-1]),
            .rotate      (position_q[p == 0 ? STAGE_2 : p == 1 ? STAGE_4 : p == 2 ? STAGE_6 : STAGE_8][HALF]),
            .in_re       (stage_in_re[SECOND]),
            .in_im       (stage_in_im[SECOND]),
            .delay_re    (delay_re[SECOND]),
            .delay_im    (delay_im[SECOND]),
            .feed_re     (feed_re[SECOND]),
            .feed_im     (feed_im[SECOND]),
            .out_re      (stage_out_re[SECOND]),
            .out_im      (stage_out_im[SECOND]),
            .out_sum     (stage_sum[p])
        );

        if (p < 2) begin : g_twiddle
            tbaq_fft_twiddle #(
                .PAIR (p)
            ) u_twiddle (
                .clk      (clk),
                .adv      (adv),
                .position (position_q[p == 0 ? EXPONENT_0 : EXPONENT_1]),
                .in_re    (stage_out_re[SECOND]),
                .in_im    (stage_out_im[SECOND]),
                .in_sum   (stage_sum[p]),
                .out_re   (stage_in_re[SECOND+1]),
                .out_im   (stage_in_im[SECOND+1])
            );
        end else if (p == 2) begin : g_twiddle_constant
            tbaq_fft_twiddle_constant u_twiddle (
                .clk      (clk),
                .adv      (adv),
                .position (position_q[EXPONENT_2][3:0]),
                .in_re    (stage_out_re[SECOND]),
                .in_im    (stage_out_im[SECOND]),
                .out_re   (stage_in_re[SECOND+1]),
                .out_im   (stage_in_im[SECOND+1])
            );
        end
    end

    // ------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_index <= 12'd0;
            out_last  <= 1'b0;
        end else if (clear) begin
            out_valid <= 1'b0;
            out_index <= 12'd0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= adv && emit_q;
            if (adv && emit_q) begin
                out_index <= emit_count_q;
                out_last  <= emit_count_q == 12'd4095;
            end
        end
    end

    assign out_re = stage_out_re[7];
    assign out_im = stage_out_im[7];

endmodule
