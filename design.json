{
  "top": "golconda_abd",
  "files": [
    "rtl/golconda_pkg.sv",
    "rtl/golconda_abd.sv",
    "rtl/golconda_bank_reference.sv",
    "rtl/golconda_bin_max.sv",
    "rtl/golconda_clock_gate.sv",
    "rtl/golconda_correlator.sv",
    "rtl/golconda_demod.sv",
    "rtl/golconda_fft.sv",
    "rtl/golconda_fit.sv",
    "rtl/golconda_framer.sv",
    "rtl/golconda_msg_out.sv",
    "rtl/golconda_peak_picker.sv",
    "rtl/golconda_regen.sv",
    "rtl/golconda_regen_cordic.sv",
    "rtl/golconda_regen_sine.sv",
    "rtl/golconda_regen_steps.sv",
    "rtl/golconda_regs.sv",
    "rtl/golconda_reset_sync.sv",
    "rtl/golconda_sequencer.sv",
    "rtl/golconda_slot_buffer.sv",
    "rtl/golconda_sram_512x64.sv",
    "rtl/golconda_sram_64x64.sv",
    "rtl/golconda_viterbi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "axil_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "golconda_abd_tb",
    "files": [
      "tb/golconda_bench_pkg.sv",
      "tb/golconda_stream_checker.sv",
      "tb/golconda_axil_checker.sv",
      "tb/golconda_abd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 42,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=noise,repeat_window",
      "+test=saturate,window_sum",
      "+test=table",
      "+test=two_windows,repeat",
      "+test=collision",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axil_reset,repeat_distance",
      "+test=registers",
      "+test=streaming",
      "+test=deadline_skip,abandoned_message"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/golconda/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_offset",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
