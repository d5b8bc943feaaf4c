{
  "top": "ep_cluster",
  "files": [
    "rtl/ep_change_tracker.v",
    "rtl/ep_clock_gate.v",
    "rtl/ep_cluster.v",
    "rtl/ep_eval_core.v",
    "rtl/ep_eval_lane.v",
    "rtl/ep_level_decoder.v",
    "rtl/ep_level_scan.v",
    "rtl/ep_level_seq.v",
    "rtl/ep_level_thermometer.v",
    "rtl/ep_load_unit.v",
    "rtl/ep_net_store.v",
    "rtl/ep_regfile_128x64.v",
    "rtl/ep_sched_store.v",
    "rtl/ep_sram_256x128.v",
    "rtl/ep_sram_64x256.v",
    "rtl/ep_sram_64x28.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eval_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "eval_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ep_tile_tb",
    "files": [
      "rtl/ep_ahb_slave.v",
      "rtl/ep_cycle_ctrl.v",
      "rtl/ep_exchange.v",
      "rtl/ep_exchange_load.v",
      "rtl/ep_regs.v",
      "rtl/ep_reset_sync.v",
      "rtl/ep_ring.v",
      "rtl/ep_sync.v",
      "rtl/ep_tile.v",
      "rtl/ep_xbar.v",
      "rtl/ep_xbar_mux.v",
      "rtl/ep_xport.v",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_cluster0",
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
  "spec": "doc/plan.rst",
  "model": "model/ep_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ep_cluster/config.mk",
    "sdc": [
      "constraints/ep_cluster_func.sdc",
      "constraints/ep_partition_clock.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
