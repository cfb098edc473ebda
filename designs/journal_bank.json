{
  "top": "journal_bank",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/crc32c_256.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_write.sv",
    "rtl/bank_stream.sv",
    "rtl/bank_read.sv",
    "rtl/journal_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bank_tb",
    "files": [
      "tb/bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/bank_tb.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/journal_bank/config.mk",
    "sdc": [
      "constraints/journal_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
