{
  "top": "azeq_top",
  "files": [
    "rtl/azeq_cfg_pkg.sv",
    "rtl/azeq_chan_framing.sv",
    "rtl/azeq_clock_gate.sv",
    "rtl/azeq_coef.sv",
    "rtl/azeq_correct.sv",
    "rtl/azeq_fft_butterfly.sv",
    "rtl/azeq_fft_delay.sv",
    "rtl/azeq_fft_stage.sv",
    "rtl/azeq_fft_stage_memory.sv",
    "rtl/azeq_sram_2p256x32.sv",
    "rtl/azeq_twiddle_rom.sv",
    "rtl/azeq_twiddle_turns.sv",
    "rtl/azeq_twiddle_constant.sv",
    "rtl/azeq_twiddle.sv",
    "rtl/azeq_fft.sv",
    "rtl/azeq_tap.sv",
    "rtl/azeq_chan.sv",
    "rtl/azeq_acc.sv",
    "rtl/azeq_sync.sv",
    "rtl/azeq_cfg_core.sv",
    "rtl/azeq_fit_compose.sv",
    "rtl/azeq_fit_cordic.sv",
    "rtl/azeq_fit_cross_sum.sv",
    "rtl/azeq_fit_moments.sv",
    "rtl/azeq_fit_multiplier.sv",
    "rtl/azeq_fit_divider.sv",
    "rtl/azeq_fit_mac.sv",
    "rtl/azeq_fit_solve.sv",
    "rtl/azeq_fit_state.sv",
    "rtl/azeq_fit.sv",
    "rtl/azeq_out_stage.sv",
    "rtl/azeq_reset_sync.sv",
    "rtl/azeq_ring.sv",
    "rtl/azeq_sts_core.sv",
    "rtl/azeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "azeq_tb",
    "files": [
      "tb/azeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=framing",
      "+case=resets",
      "+case=phase178",
      "+case=smoothing",
      "+case=manual0",
      "+case=fit_during",
      "+case=fullscale",
      "+case=skip",
      "+case=first_line_error",
      "+case=gap_prm"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/azeq",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "azeq_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/azeq_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
