{
  "top": "lfe_top",
  "files": [
    "build/lfe_top_nexthop_access/src/rtl/lfe_pkg.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_clock_gate.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_sync.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_reset_sync.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_sram_256x128.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_sram_256x64.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_bank_queue.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_bank_arbiter.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_prefix_match.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_result_merge.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_table_port.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_partition.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_ingress.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_key_select.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_directory.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_crossbar.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_reorder.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_nexthop.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_rebalancer.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_config.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_mgmt_port.sv",
    "build/lfe_top_nexthop_access/src/rtl/lfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfe_tb",
    "files": [
      "build/lfe_top_nexthop_access/src/tb/lfe_model.sv",
      "build/lfe_top_nexthop_access/src/tb/lfe_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=remap",
      "+test=control",
      "+test=ordering",
      "+test=move",
      "+test=nexthop",
      "+test=reset",
      "+test=random",
      "+test=model_cases",
      "+test=high_water"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lfe_top_nexthop_access/src/tb/lfe_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "lfe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/lfe_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
