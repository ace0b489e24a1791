{
  "top": "tupelo_mip",
  "files": [
    "rtl/tupelo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_ctrl.sv",
    "rtl/stream_skid.sv",
    "rtl/texel_sram.sv",
    "rtl/texel_bank.sv",
    "rtl/bank_writer.sv",
    "rtl/pyramid_builder.sv",
    "rtl/tile_loader.sv",
    "rtl/lod_unit.sv",
    "rtl/footprint_addr.sv",
    "rtl/gather.sv",
    "rtl/bilinear_filter.sv",
    "rtl/level_blend.sv",
    "rtl/result_queue.sv",
    "rtl/axi_regs.sv",
    "rtl/event_counters.sv",
    "rtl/tupelo_mip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tupelo_tb",
    "files": [
      "tb/tupelo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=backpressure",
      "+test=commit_stall",
      "+test=gapped",
      "+test=extremes",
      "+test=axi_order",
      "+test=last_early",
      "+test=latency13",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tupelo_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
