{
  "top": "lfe_top",
  "files": [
    "rtl/lfe_pkg.sv",
    "rtl/lfe_clock_gate.sv",
    "rtl/lfe_sync.sv",
    "rtl/lfe_reset_sync.sv",
    "rtl/lfe_sram_256x128.sv",
    "rtl/lfe_sram_256x64.sv",
    "rtl/lfe_bank_queue.sv",
    "rtl/lfe_bank_arbiter.sv",
    "rtl/lfe_prefix_match.sv",
    "rtl/lfe_result_merge.sv",
    "rtl/lfe_table_port.sv",
    "rtl/lfe_partition.sv",
    "rtl/lfe_ingress.sv",
    "rtl/lfe_key_select.sv",
    "rtl/lfe_directory.sv",
    "rtl/lfe_crossbar.sv",
    "rtl/lfe_reorder.sv",
    "rtl/lfe_nexthop.sv",
    "rtl/lfe_rebalancer.sv",
    "rtl/lfe_config.sv",
    "rtl/lfe_mgmt_port.sv",
    "rtl/lfe_top.sv"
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
      "tb/lfe_model.sv",
      "tb/lfe_tb.sv"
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
      "+test=model_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lfe_model.sv",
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
