{
  "top": "grenadine_ftr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sincos_rom.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/derotator.sv",
    "rtl/capture_ctrl.sv",
    "rtl/mem_access.sv",
    "rtl/fft_address.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/gold_sequence.sv",
    "rtl/complex_conj_multiply.sv",
    "rtl/cordic_angle.sv",
    "rtl/comb_update.sv",
    "rtl/freq_loop.sv",
    "rtl/delay_profile.sv",
    "rtl/occasion_seq.sv",
    "rtl/ahb_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/grenadine_ftr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "rx_clk1",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "rx_clk2",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "rx_clk3",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grenadine_ftr_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/lane_source.sv",
      "tb/grenadine_ftr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=skew +seed=2",
      "+test=reset_ahb +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_both +seed=5",
      "+test=tones +seed=6",
      "+test=tones156 +seed=7",
      "+test=weakpath40 +seed=8",
      "+test=lanestop +seed=9",
      "+test=residual +seed=10",
      "+test=ahb +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ftr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
