{
  "top": "journal",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "journal_tb",
    "files": ["tb/journal_model_pkg.sv", "tb/journal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +ready=one_in_eight",
      "+test=ring",
      "+test=index",
      "+test=serve",
      "+test=framing",
      "+test=crc",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/journal_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "journal_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/journal/config.mk", "sdc": ["constraints/journal.sdc"]},
  "goal": {"figure": "bench_drain_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
