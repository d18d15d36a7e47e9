{
  "top": "dce",
  "files": [
    "rtl/dce_clock_gate.v",
    "rtl/dce_sram_256x128.v",
    "rtl/dce_sram_256x64.v",
    "rtl/dce_reset.v",
    "rtl/dce_ingress_queue.v",
    "rtl/dce_regs.v",
    "rtl/dce_counters.v",
    "rtl/dce_issue.v",
    "rtl/dce_hash.v",
    "rtl/dce_bptr.v",
    "rtl/dce_lru.v",
    "rtl/dce_table.v",
    "rtl/dce_rate.v",
    "rtl/dce_walker.v",
    "rtl/dce_share.v",
    "rtl/dce_egress.v",
    "rtl/dce_clear.v",
    "rtl/dce.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_cfg", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "dce_tb",
    "files": ["tests/bench/dce_model.sv", "tests/bench/dce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=hazards",
      "+test=limits",
      "+test=walker",
      "+test=recovery",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dce_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
