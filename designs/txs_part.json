{
  "top": "txs_part",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/part_pkg.sv",
    "rtl/part_*[!g].sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram_*.sv",
    "rtl/txs_rf_64x64.sv",
    "rtl/txs_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1198, "target_ns": 1.1198}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "txs_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/top_pkg.sv",
      "rtl/top_*[!g].sv",
      "rtl/txs_top.sv",
      "rtl/txs_reset_sync.sv",
      "rtl/txs_sync.sv",
      "rtl/txs_rf_128x64.sv",
      "tb/txs_*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=fairness",
      "+test=resets",
      "+test=review",
      "+test=corner_cases",
      "+test=registers",
      "+test=quiescent",
      "+test=partitions",
      "+test=doorbell_stream",
      "+test=doorbell_pairs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txs_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/settings.mk",
    "sdc": ["constraints/txs_part_flow.sdc"]
  },
  "goal": {"figure": "bench_decisions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
