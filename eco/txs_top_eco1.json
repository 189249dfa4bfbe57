{
  "top": "txs_top",
  "files": [
    "build/txs_top_eco1/src/rtl/txs_pkg.sv",
    "build/txs_top_eco1/src/rtl/part_pkg.sv",
    "build/txs_top_eco1/src/rtl/top_pkg.sv",
    "build/txs_top_eco1/src/rtl/part_*[!g].sv",
    "build/txs_top_eco1/src/rtl/top_*[!g].sv",
    "build/txs_top_eco1/src/rtl/txs_*[!g].sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "build/txs_top_eco1/src/tb/txs_*.sv"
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
      "+test=reg_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/txs_top_eco1/src/tb/txs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "txs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/txs_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
