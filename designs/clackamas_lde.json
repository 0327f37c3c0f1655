{
  "top": "clackamas_lde",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/hist_sram.sv",
    "rtl/common/map_sram.sv",
    "rtl/strip/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clackamas_lde_tb",
    "files": [
      "model/lde_ref_pkg.sv",
      "tb/clackamas_lde_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +gaps=15 +seed=2",
      "+test=map_drop +map_stalled",
      "+test=overrun +seed=4",
      "+test=partial_frame,lost_row_zero_line,lost_row_zero_sof,lost_row_zero_waiting",
      "+test=read_reset",
      "+test=read_reset +cfg_phase_ns=3.91 +seed=3",
      "+test=core_reset",
      "+test=port_reset",
      "+test=both_reset",
      "+test=registers +drive_limit",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lde_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lde_strip"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clackamas_lde/config.mk",
    "sdc": [
      "constraints/clackamas_lde/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_cycles",
    "claimed": 2876
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
