{
  "top": "lde_strip",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/hist_sram.sv",
    "rtl/strip/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lde_strip_tb",
    "files": [
      "model/lde_ref_pkg.sv",
      "tb/lde_strip_pins.sv",
      "tb/lde_strip_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_zone",
      "+test=midframe",
      "+test=errors,mark_cut,mark_next_frame",
      "+test=full_zone",
      "+test=wide",
      "+test=tight",
      "+test=registers",
      "+test=counters",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lde_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lde_strip/config.mk",
    "sdc": [
      "constraints/lde_strip/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_zone_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
