{
  "top": "ncs",
  "files": [
    "build/wide/rtl/ncs_pkg.sv",
    "build/wide/rtl/ncs_tables.sv",
    "build/wide/rtl/ncs_sram_256x128.sv",
    "build/wide/rtl/ncs_sram_256x32.sv",
    "build/wide/rtl/ncs_clock_gate.sv",
    "build/wide/rtl/ncs_sync2.sv",
    "build/wide/rtl/ncs_reset_sync.sv",
    "build/wide/rtl/ncs_async_fifo.sv",
    "build/wide/rtl/ncs_capture.sv",
    "build/wide/rtl/ncs_window_macro.sv",
    "build/wide/rtl/ncs_window.sv",
    "build/wide/rtl/ncs_aligner.sv",
    "build/wide/rtl/ncs_corr_lane.sv",
    "build/wide/rtl/ncs_corr.sv",
    "build/wide/rtl/ncs_peak.sv",
    "build/wide/rtl/ncs_xform.sv",
    "build/wide/rtl/ncs_sss.sv",
    "build/wide/rtl/ncs_subtract.sv",
    "build/wide/rtl/ncs_seq.sv",
    "build/wide/rtl/ncs_link.sv",
    "build/wide/rtl/ncs.sv"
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
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "wide/settings.tcl",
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
