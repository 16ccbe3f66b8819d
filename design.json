{
  "generated": "by scripts/design_descriptions.py from its own tables; edit those and run it again",
  "top": "veena_ppe",
  "files": [
    "rtl/ppe_fetch_staging.sv",
    "rtl/ppe_fetch.sv",
    "rtl/ppe_ram_1p_256x32.sv",
    "rtl/ppe_free_frames.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_lane_copy.sv",
    "rtl/ppe_lane_history.sv",
    "rtl/ppe_lane_parse.sv",
    "rtl/ppe_ram_2p_128x64.sv",
    "rtl/ppe_ram_2p_64x64.sv",
    "rtl/ppe_lane.sv",
    "rtl/ppe_ram_1p_64x28.sv",
    "rtl/ppe_reclaim.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_regs_ahb.sv",
    "rtl/ppe_regs_file.sv",
    "rtl/ppe_regs.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_tracker.sv",
    "rtl/ppe_write_pack.sv",
    "rtl/ppe_write.sv",
    "rtl/veena_ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hreset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "veena_ppe_tb",
    "files": [
      "tb/macros/ICGx1_ASAP7_75t_L.v",
      "tb/veena_ppe_tb_pkg.sv",
      "tb/veena_ppe_read_memory.sv",
      "tb/veena_ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=raw",
      "+test=errors",
      "+test=backpressure",
      "+test=order",
      "+test=frames",
      "+test=reclaim_full",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ppe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/veena_ppe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_page",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
