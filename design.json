{
  "top": "steq_node",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "steq_tb",
    "files": [
      "tb/steq_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=power",
      "+test=resets",
      "+test=sync",
      "+test=frames",
      "+test=upstream",
      "+test=bist",
      "+test=packets",
      "+test=start",
      "+test=stale",
      "+test=smoothing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/steq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "steq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/steq_node/config.mk",
    "sdc": [
      "flow/sdc/steq_node_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps_per_antenna",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
