{
  "top": "porrima",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "porrima_tb",
    "files": ["model/porrima_model.sv", "tb/porrima_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repeat",
      "+test=merge",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=soak +seed=1",
      "+test=review",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/porrima_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/porrima_func.sdc"]},
  "goal": {"figure": "bench_hit_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Porrima-SGE requirements", "Porrima-SGE architecture", "Impulse: Building a Smarter Memory Controller, section 2"]}
}
