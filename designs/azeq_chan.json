{
  "top": "azeq_chan",
  "files": [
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
    "rtl/azeq_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "azeq_chan_tb",
    "files": [
      "tb/azeq_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chan_workload",
      "tests/cases/chan_gaps",
      "tests/cases/chan_framing",
      "tests/cases/chan_resets",
      "tests/cases/chan_swap",
      "tests/cases/chan_fullscale",
      "tests/cases/chan_delay"
    ],
    "plusargs": [
      "+case=chan_workload",
      "+case=chan_gaps",
      "+case=chan_framing",
      "+case=chan_resets",
      "+case=chan_swap",
      "+case=chan_fullscale",
      "+case=chan_delay"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/azeq",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/azeq_chan.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
