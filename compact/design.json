{
  "top": "ncs",
  "files": [
    "build/reset/rtl/ncs_pkg.sv",
    "build/reset/rtl/ncs_tables.sv",
    "build/reset/rtl/ncs_sram_256x64.sv",
    "build/reset/rtl/ncs_sram_256x32.sv",
    "build/reset/rtl/ncs_clock_gate.sv",
    "build/reset/rtl/ncs_sync2.sv",
    "build/reset/rtl/ncs_reset_sync.sv",
    "build/reset/rtl/ncs_async_fifo.sv",
    "build/reset/rtl/ncs_capture.sv",
    "build/reset/rtl/ncs_window_macro.sv",
    "build/reset/rtl/ncs_window.sv",
    "build/reset/rtl/ncs_aligner.sv",
    "build/reset/rtl/ncs_corr_lane.sv",
    "build/reset/rtl/ncs_corr.sv",
    "build/reset/rtl/ncs_peak.sv",
    "build/reset/rtl/ncs_xform.sv",
    "build/reset/rtl/ncs_sss.sv",
    "build/reset/rtl/ncs_subtract.sv",
    "build/reset/rtl/ncs_seq.sv",
    "build/reset/rtl/ncs_link.sv",
    "build/reset/rtl/ncs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncs_tb",
    "files": [
      "build/reset/tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timings",
      "+test=extremes",
      "+test=gain3db",
      "+test=threshold",
      "+test=collisions",
      "+test=backpressure",
      "+test=main_reset",
      "+test=fab_reset",
      "+test=weak",
      "+test=abort",
      "+test=abort_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ncs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
