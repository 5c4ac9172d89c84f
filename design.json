{
  "top": "mtt",
  "files": [
    "rtl/mtt_pkg.sv",
    "rtl/mtt.sv",
    "rtl/mtt_axi.sv",
    "rtl/mtt_cfg.sv",
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_inval.sv",
    "rtl/mtt_key_table.sv",
    "rtl/mtt_leaf_table.sv",
    "rtl/mtt_port.sv",
    "rtl/mtt_regfile_32x46.sv",
    "rtl/mtt_reset_sync.sv",
    "rtl/mtt_ring.sv",
    "rtl/mtt_rob.sv",
    "rtl/mtt_slot_cache.sv",
    "rtl/mtt_sram_256x128.sv",
    "rtl/mtt_sram_256x64.sv",
    "rtl/mtt_sync.sv",
    "rtl/mtt_tc_bank.sv",
    "rtl/mtt_tracker.sv",
    "rtl/mtt_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtt_tb",
    "files": [
      "tb/mtt_tb_pkg.sv",
      "tb/mtt_ref.sv",
      "tb/mtt_host.sv",
      "tb/mtt_driver.sv",
      "tb/mtt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=race",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=latency",
      "+test=retry_full",
      "+test=sweep",
      "+test=basics",
      "+test=slot_set",
      "+test=inval_miss",
      "+test=protocol",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mtt_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mtt_func.sdc"
    ]
  },
  "goal": {
    "figure": "hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}