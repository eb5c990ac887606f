{
  "top": "tbaq",
  "files": [
    "rtl/tbaq_pkg.sv",
    "rtl/tbaq_ahb_pkg.sv",
    "rtl/tbaq_lm_pkg.sv",
    "rtl/tbaq_mbist_pkg.sv",
    "rtl/tbaq.sv",
    "rtl/tbaq_ahb.sv",
    "rtl/tbaq_ahb_slave.sv",
    "rtl/tbaq_alloc.sv",
    "rtl/tbaq_alloc_log2.sv",
    "rtl/tbaq_buffer.sv",
    "rtl/tbaq_clock_gate.sv",
    "rtl/tbaq_ctrl.sv",
    "rtl/tbaq_fft.sv",
    "rtl/tbaq_fft_bf2i.sv",
    "rtl/tbaq_fft_bf2ii.sv",
    "rtl/tbaq_fft_delay.sv",
    "rtl/tbaq_fft_multiplier.sv",
    "rtl/tbaq_fft_rom.sv",
    "rtl/tbaq_fft_sram_delay.sv",
    "rtl/tbaq_fft_twiddle.sv",
    "rtl/tbaq_fft_twiddle_constant.sv",
    "rtl/tbaq_fifo.sv",
    "rtl/tbaq_handshake.sv",
    "rtl/tbaq_ingest.sv",
    "rtl/tbaq_mbist.sv",
    "rtl/tbaq_mbist_diag.sv",
    "rtl/tbaq_mbist_gather.sv",
    "rtl/tbaq_mbist_pattern.sv",
    "rtl/tbaq_mbist_seq.sv",
    "rtl/tbaq_pack.sv",
    "rtl/tbaq_power.sv",
    "rtl/tbaq_power_square.sv",
    "rtl/tbaq_quant.sv",
    "rtl/tbaq_reset_sync.sv",
    "rtl/tbaq_sram_1p256x16.sv",
    "rtl/tbaq_sram_1p512x64.sv",
    "rtl/tbaq_sram_2p256x32.sv",
    "rtl/tbaq_sync.sv",
    "rtl/tbaq_tap.sv",
    "rtl/tbaq_tap_fsm.sv",
    "rtl/tbaq_test.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbaq_tb",
    "files": [
      "tb/tbaq_tb_fault_pkg.sv",
      "tb/tbaq_tb_pkg.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/cells/sg13g2_slgcp_1.v",
      "tb/tbaq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": {
      "workload": "+test=workload",
      "budgets": "+test=case +case=budgets +ready=random +seed=2",
      "tone": "+test=case +case=tone +ready=random +gaps +seed=3",
      "flush": "+test=case +case=flush +ready=long +gaps +flush_mix +seed=4",
      "framing_stalls": "+test=case +case=framing +ready=long +seed=5",
      "short": "+test=case +case=short +ready=random +gaps +seed=6",
      "resets": "+test=resets +seed=7",
      "reset_sweep": "+test=reset_sweep +seed=8",
      "ahb": "+test=ahb +seed=9",
      "mbist": "+test=mbist +seed=10",
      "mbist_diag": "+test=mbist_diag +seed=11"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/tbaq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tbaq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
