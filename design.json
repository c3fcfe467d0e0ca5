{
  "top": "ncs",
  "files": [
    "rtl/ncs_pkg.sv",
    "rtl/ncs_tables.sv",
    "rtl/ncs_sram_256x64.sv",
    "rtl/ncs_sram_256x32.sv",
    "rtl/ncs_clock_gate.sv",
    "rtl/ncs_sync2.sv",
    "rtl/ncs_reset_sync.sv",
    "rtl/ncs_async_fifo.sv",
    "rtl/ncs_capture.sv",
    "rtl/ncs_window_macro.sv",
    "rtl/ncs_window.sv",
    "rtl/ncs_aligner.sv",
    "rtl/ncs_corr_lane.sv",
    "rtl/ncs_corr.sv",
    "rtl/ncs_peak.sv",
    "rtl/ncs_xform.sv",
    "rtl/ncs_sss.sv",
    "rtl/ncs_subtract.sv",
    "rtl/ncs_seq.sv",
    "rtl/ncs_link.sv",
    "rtl/ncs.sv"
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
      "tb/ncs_tb.sv"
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
      "+test=weak"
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
    "config": "flow/settings.tcl",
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
