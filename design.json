{
  "top": "ep_tile",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eval_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "eval_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ep_tile_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=load",
      "+test=exchange",
      "+test=gating",
      "+test=first_cycle",
      "+test=always",
      "+test=endreq",
      "+test=quiet",
      "+test=holdoff",
      "+test=reset",
      "+test=workload",
      "+test=tracker"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ep_model.py",
  "macros": [
    "ep_cluster",
    "ep_exchange",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ep_tile/config.mk",
    "sdc": [
      "constraints/ep_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "lut_evals_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
