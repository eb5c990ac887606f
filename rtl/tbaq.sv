// ======================================================================
// tbaq.sv
// Block-adaptive quantizer top level
// ======================================================================

module tbaq
    import tbaq_pkg::*;
(
    // Clocks and resets
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        tck,

    // Samples
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    input  logic        smp_line_start,

    // Codes
    output logic        code_valid,
    input  logic        code_ready,
    output logic [31:0] code_data,
    output logic        code_last,

    // AHB-Lite
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,

    // TAP
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,

    // Scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic rst_core_n;
    logic rst_tap_n;
    logic rst_tap_core_n;

    tbaq_reset_sync u_rst_core (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_n)
    );

    tbaq_reset_sync u_rst_tap (
        .clk       (tck),
        .rst_n     (trst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_tap_n)
    );

    // The core reset seen in the tck domain: it clears the synchronized BIST
    // flags as soon as the core reset clears the BIST results, so that the
    // TAP never captures done with cleared results.
    tbaq_reset_sync u_rst_tap_core (
        .clk       (tck),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_tap_core_n)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Core-domain nets
    // ------------------------------------------------------------------

    // configuration and events
    logic        cfg_enable;
    logic [16:0] cfg_budget;
    logic [15:0] cfg_line_length;
    logic        cmd_flush;
    logic        ev_framing_error;
    logic        ev_flush_done;
    logic        stat_flushing;
    logic        stat_busy;

    // memory BIST
    logic        bist_active;
    logic [14:0] bist_a_men;
    logic [14:0] bist_a_wen;
    logic [14:0] bist_a_ren;
    logic [8:0]  bist_a_addr;
    logic [63:0] bist_a_din;
    logic [4:0]  bist_b_men;
    logic [4:0]  bist_b_wen;
    logic [4:0]  bist_b_ren;
    logic [7:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic [95:0]  fft_bist_rdata_a;
    logic [95:0]  fft_bist_rdata_b;
    logic [63:0]  power_bist_rdata_a;
    logic [63:0]  power_bist_rdata_b;
    logic [31:0]  map_bist_rdata;
    logic [511:0] buf_bist_rdata;

    // ingest to FFT
    logic        adv;
    logic        adv_allow;
    logic        adv_data;
    logic [7:0]  adv_i;
    logic [7:0]  adv_q;
    logic        fft_restart;
    logic        fft_owed;
    logic        fft_next_valid;

    // block information at the block's last input advance
    logic        blk_info_valid;
    logic [15:0] blk_index;
    logic [4:0]  blk_real_segs;
    logic        blk_flushed;
    logic        blk_frame_err;
    logic        blk_emitted;

    // FFT output
    logic        fft_valid;
    logic [11:0] fft_re;
    logic [11:0] fft_im;
    logic [11:0] fft_index;
    logic        fft_last;

    // power readout
    logic        sums_ready;
    logic        pw_rd_en;
    logic [7:0]  pw_rd_addr_a;
    logic [7:0]  pw_rd_addr_b;
    logic [31:0] pw_rd_data_a;
    logic [31:0] pw_rd_data_b;

    // allocator result
    logic        alloc_done;
    logic [15:0] hdr_index;
    logic [16:0] hdr_budget;
    logic [8:0]  hdr_k;
    logic [16:0] hdr_bits;
    logic [4:0]  hdr_real_segs;
    logic        hdr_flushed;
    logic        hdr_frame_err;
    logic [7:0]  hdr_m;

    // map read by the buffer reader
    logic        map_rd_en;
    logic        map_rd_sel;
    logic [7:0]  map_rd_addr;
    logic [15:0] map_rd_data;

    // buffer reader to quantizer
    logic        rd_valid;
    logic        rd_ready;
    logic [11:0] rd_re;
    logic [11:0] rd_im;
    logic [15:0] rd_map;
    logic [11:0] rd_index;
    logic        rd_first;
    logic        rd_last;

    // quantizer to packer
    logic        q_valid;
    logic        q_ready;
    logic [7:0]  q_code_i;
    logic [7:0]  q_code_q;
    logic [3:0]  q_bits;
    logic [15:0] q_map;
    logic        q_seg0;
    logic        q_first;
    logic        q_last;

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------

    tbaq_ahb u_ahb (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hrdata           (hrdata),
        .hresp            (hresp),
        .irq              (irq),
        .clk              (clk),
        .rst_core_n       (rst_core_n),
        .cfg_enable       (cfg_enable),
        .cfg_budget       (cfg_budget),
        .cfg_line_length  (cfg_line_length),
        .cmd_flush        (cmd_flush),
        .ev_block_done    (blk_emitted),
        .ev_framing_error (ev_framing_error),
        .ev_flush_done    (ev_flush_done),
        .stat_flushing    (stat_flushing),
        .stat_busy        (stat_busy),
        .stat_bist_active (bist_active),
        .alloc_done       (alloc_done),
        .alloc_k          (hdr_k),
        .alloc_m          (hdr_m),
        .alloc_bits       (hdr_bits)
    );

    // ------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------

    tbaq_ingest u_ingest (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .clear            (bist_active),
        .smp_valid        (smp_valid),
        .smp_ready        (smp_ready),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_line_start   (smp_line_start),
        .cfg_enable       (cfg_enable),
        .cfg_line_length  (cfg_line_length),
        .cmd_flush        (cmd_flush),
        .adv_allow        (adv_allow),
        .adv              (adv),
        .adv_data         (adv_data),
        .adv_i            (adv_i),
        .adv_q            (adv_q),
        .fft_restart      (fft_restart),
        .fft_owed         (fft_owed),
        .blk_info_valid   (blk_info_valid),
        .blk_index        (blk_index),
        .blk_real_segs    (blk_real_segs),
        .blk_flushed      (blk_flushed),
        .blk_frame_err    (blk_frame_err),
        .blk_emitted      (blk_emitted),
        .ev_framing_error (ev_framing_error),
        .ev_flush_done    (ev_flush_done),
        .stat_flushing    (stat_flushing),
        .stat_busy        (stat_busy)
    );

    tbaq_fft u_fft (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .clear          (bist_active),
        .adv            (adv),
        .adv_data       (adv_data),
        .adv_i          (adv_i),
        .adv_q          (adv_q),
        .restart        (fft_restart),
        .fft_owed       (fft_owed),
        .fft_next_valid (fft_next_valid),
        .out_valid      (fft_valid),
        .out_re         (fft_re),
        .out_im         (fft_im),
        .out_index      (fft_index),
        .out_last       (fft_last),
        .bist_active    (bist_active),
        .bist_a_men     (bist_a_men[M_FFT_D32:M_FFT_D128]),
        .bist_a_wen     (bist_a_wen[M_FFT_D32:M_FFT_D128]),
        .bist_a_ren     (bist_a_ren[M_FFT_D32:M_FFT_D128]),
        .bist_a_addr    (bist_a_addr[7:0]),
        .bist_a_din     (bist_a_din[31:0]),
        .bist_b_men     (bist_b_men[M_FFT_D32:M_FFT_D128]),
        .bist_b_wen     (bist_b_wen[M_FFT_D32:M_FFT_D128]),
        .bist_b_ren     (bist_b_ren[M_FFT_D32:M_FFT_D128]),
        .bist_b_addr    (bist_b_addr),
        .bist_b_din     (bist_b_din),
        .bist_rdata_a   (fft_bist_rdata_a),
        .bist_rdata_b   (fft_bist_rdata_b)
    );

    tbaq_power u_power (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .clear        (bist_active),
        .fft_valid    (fft_valid),
        .fft_re       (fft_re),
        .fft_im       (fft_im),
        .fft_index    (fft_index),
        .fft_last     (fft_last),
        .sums_ready   (sums_ready),
        .rd_en        (pw_rd_en),
        .rd_addr_a    (pw_rd_addr_a),
        .rd_addr_b    (pw_rd_addr_b),
        .rd_data_a    (pw_rd_data_a),
        .rd_data_b    (pw_rd_data_b),
        .bist_active  (bist_active),
        .bist_a_men   (bist_a_men[M_POWER_1:M_POWER_0]),
        .bist_a_wen   (bist_a_wen[M_POWER_1:M_POWER_0]),
        .bist_a_ren   (bist_a_ren[M_POWER_1:M_POWER_0]),
        .bist_a_addr  (bist_a_addr[7:0]),
        .bist_a_din   (bist_a_din[31:0]),
        .bist_b_men   (bist_b_men[M_POWER_1:M_POWER_0]),
        .bist_b_wen   (bist_b_wen[M_POWER_1:M_POWER_0]),
        .bist_b_ren   (bist_b_ren[M_POWER_1:M_POWER_0]),
        .bist_b_addr  (bist_b_addr),
        .bist_b_din   (bist_b_din),
        .bist_rdata_a (power_bist_rdata_a),
        .bist_rdata_b (power_bist_rdata_b)
    );

    tbaq_alloc u_alloc (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .clear          (bist_active),
        .scan_en        (scan_en),
        .sums_ready     (sums_ready),
        .pw_rd_en       (pw_rd_en),
        .pw_rd_addr_a   (pw_rd_addr_a),
        .pw_rd_addr_b   (pw_rd_addr_b),
        .pw_rd_data_a   (pw_rd_data_a),
        .pw_rd_data_b   (pw_rd_data_b),
        .blk_info_valid (blk_info_valid),
        .blk_index      (blk_index),
        .blk_real_segs  (blk_real_segs),
        .blk_flushed    (blk_flushed),
        .blk_frame_err  (blk_frame_err),
        .cfg_budget     (cfg_budget),
        .map_rd_en      (map_rd_en),
        .map_rd_sel     (map_rd_sel),
        .map_rd_addr    (map_rd_addr),
        .map_rd_data    (map_rd_data),
        .alloc_done     (alloc_done),
        .alloc_busy     (),
        .hdr_index      (hdr_index),
        .hdr_budget     (hdr_budget),
        .hdr_k          (hdr_k),
        .hdr_bits       (hdr_bits),
        .hdr_real_segs  (hdr_real_segs),
        .hdr_flushed    (hdr_flushed),
        .hdr_frame_err  (hdr_frame_err),
        .hdr_m          (hdr_m),
        .bist_active    (bist_active),
        .bist_men       (bist_a_men[M_MAP_1:M_MAP_0]),
        .bist_wen       (bist_a_wen[M_MAP_1:M_MAP_0]),
        .bist_ren       (bist_a_ren[M_MAP_1:M_MAP_0]),
        .bist_addr      (bist_a_addr[7:0]),
        .bist_din       (bist_a_din[15:0]),
        .bist_rdata     (map_bist_rdata)
    );

    tbaq_buffer u_buffer (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .clear          (bist_active),
        .scan_en        (scan_en),
        .adv            (adv),
        .fft_next_valid (fft_next_valid),
        .adv_allow      (adv_allow),
        .fft_valid      (fft_valid),
        .fft_re         (fft_re),
        .fft_im         (fft_im),
        .fft_index      (fft_index),
        .fft_last       (fft_last),
        .alloc_done     (alloc_done),
        .map_rd_en      (map_rd_en),
        .map_rd_sel     (map_rd_sel),
        .map_rd_addr    (map_rd_addr),
        .map_rd_data    (map_rd_data),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_re          (rd_re),
        .rd_im          (rd_im),
        .rd_map         (rd_map),
        .rd_index       (rd_index),
        .rd_first       (rd_first),
        .rd_last        (rd_last),
        .bist_active    (bist_active),
        .bist_men       (bist_a_men[14:M_BUF_0]),
        .bist_wen       (bist_a_wen[14:M_BUF_0]),
        .bist_ren       (bist_a_ren[14:M_BUF_0]),
        .bist_addr      (bist_a_addr),
        .bist_din       (bist_a_din),
        .bist_rdata     (buf_bist_rdata)
    );

    tbaq_quant u_quant (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .clear      (bist_active),
        .in_valid   (rd_valid),
        .in_ready   (rd_ready),
        .in_re      (rd_re),
        .in_im      (rd_im),
        .in_map     (rd_map),
        .in_index   (rd_index),
        .in_first   (rd_first),
        .in_last    (rd_last),
        .out_valid  (q_valid),
        .out_ready  (q_ready),
        .out_code_i (q_code_i),
        .out_code_q (q_code_q),
        .out_bits   (q_bits),
        .out_map    (q_map),
        .out_seg0   (q_seg0),
        .out_first  (q_first),
        .out_last   (q_last)
    );

    tbaq_pack u_pack (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .clear         (bist_active),
        .hdr_valid     (alloc_done),
        .hdr_index     (hdr_index),
        .hdr_budget    (hdr_budget),
        .hdr_k         (hdr_k),
        .hdr_bits      (hdr_bits),
        .hdr_real_segs (hdr_real_segs),
        .hdr_flushed   (hdr_flushed),
        .hdr_frame_err (hdr_frame_err),
        .hdr_m         (hdr_m),
        .in_valid      (q_valid),
        .in_ready      (q_ready),
        .in_code_i     (q_code_i),
        .in_code_q     (q_code_q),
        .in_bits       (q_bits),
        .in_map        (q_map),
        .in_seg0       (q_seg0),
        .in_first      (q_first),
        .in_last       (q_last),
        .code_valid    (code_valid),
        .code_ready    (code_ready),
        .code_data     (code_data),
        .code_last     (code_last),
        .blk_emitted   (blk_emitted)
    );

    // ------------------------------------------------------------------
    // Test access and memory BIST
    // ------------------------------------------------------------------

    // Each region's read data is reduced to one word next to its macros,
    // so that only five words travel to the compare logic.
    logic [14:0]  gather_select_a;
    logic [4:0]   gather_select_b;
    logic [31:0]  fft_gather;
    logic [31:0]  power_gather;
    logic [15:0]  map_gather;
    logic [63:0]  buf_gather_0;
    logic [63:0]  buf_gather_1;

    tbaq_mbist_gather #(
        .PORTS (6),
        .WIDTH (32)
    ) u_gather_fft (
        .clk      (clk),
        .select   ({gather_select_b[M_FFT_D32:M_FFT_D128], gather_select_a[M_FFT_D32:M_FFT_D128]}),
        .rdata    ({fft_bist_rdata_b, fft_bist_rdata_a}),
        .gathered (fft_gather)
    );

    tbaq_mbist_gather #(
        .PORTS (4),
        .WIDTH (32)
    ) u_gather_power (
        .clk      (clk),
        .select   ({gather_select_b[M_POWER_1:M_POWER_0], gather_select_a[M_POWER_1:M_POWER_0]}),
        .rdata    ({power_bist_rdata_b, power_bist_rdata_a}),
        .gathered (power_gather)
    );

    tbaq_mbist_gather #(
        .PORTS (2),
        .WIDTH (16)
    ) u_gather_map (
        .clk      (clk),
        .select   (gather_select_a[M_MAP_1:M_MAP_0]),
        .rdata    (map_bist_rdata),
        .gathered (map_gather)
    );

    tbaq_mbist_gather #(
        .PORTS (4),
        .WIDTH (64)
    ) u_gather_buf_0 (
        .clk      (clk),
        .select   (gather_select_a[M_BUF_0+3:M_BUF_0]),
        .rdata    (buf_bist_rdata[255:0]),
        .gathered (buf_gather_0)
    );

    tbaq_mbist_gather #(
        .PORTS (4),
        .WIDTH (64)
    ) u_gather_buf_1 (
        .clk      (clk),
        .select   (gather_select_a[14:M_BUF_0+4]),
        .rdata    (buf_bist_rdata[511:256]),
        .gathered (buf_gather_1)
    );

    tbaq_test u_test (
        .tck             (tck),
        .rst_tap_n       (rst_tap_n),
        .rst_tap_core_n  (rst_tap_core_n),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .clk             (clk),
        .rst_core_n      (rst_core_n),
        .bist_active     (bist_active),
        .bist_a_men      (bist_a_men),
        .bist_a_wen      (bist_a_wen),
        .bist_a_ren      (bist_a_ren),
        .bist_a_addr     (bist_a_addr),
        .bist_a_din      (bist_a_din),
        .bist_b_men      (bist_b_men),
        .bist_b_wen      (bist_b_wen),
        .bist_b_ren      (bist_b_ren),
        .bist_b_addr     (bist_b_addr),
        .bist_b_din      (bist_b_din),
        .gather_select_a (gather_select_a),
        .gather_select_b (gather_select_b),
        .bist_gather     ({buf_gather_1, buf_gather_0, map_gather, power_gather, fft_gather})
    );

endmodule
