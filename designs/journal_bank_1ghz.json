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
    "top": "journal_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x64.sv",
      "rtl/register_bridge.sv",
      "rtl/revision_ties.sv",
      "rtl/journal_registers.sv",
      "rtl/index_entry.sv",
      "rtl/index_filter.sv",
      "rtl/query_pipeline.sv",
      "rtl/serve_queue.sv",
      "rtl/serve_hold.sv",
      "rtl/serve_engine.sv",
      "rtl/journal_query.sv",
      "rtl/ingress_skid.sv",
      "rtl/ingress_framer.sv",
      "rtl/ring_pointers.sv",
      "rtl/top_header_port.sv",
      "rtl/top_log_port.sv",
      "rtl/header_writer.sv",
      "rtl/commit_tracker.sv",
      "rtl/drain_reader.sv",
      "rtl/drain_fifo.sv",
      "rtl/drain_engine.sv",
      "rtl/bank_request_mux.sv",
      "rtl/journal.sv",
      "tb/journal_model_pkg.sv",
      "tb/journal_tb.sv"
    ],
    "data": [
      "tests/cases"
    ],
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
