{
  "top": "mbt_top",
  "files": [
    "rtl/common/mbt_pkg.sv",
    "rtl/common/mbt_clock_gate.sv",
    "rtl/common/mbt_march.sv",
    "rtl/common/mbt_reset_sync.sv",
    "rtl/common/mbt_sram_256x48.sv",
    "rtl/common/mbt_sram_256x64.sv",
    "rtl/common/mbt_sync.sv",
    "rtl/part/mbt_part.sv",
    "rtl/part/mbt_part_beam.sv",
    "rtl/part/mbt_part_cfg.sv",
    "rtl/part/mbt_part_history.sv",
    "rtl/part/mbt_part_input.sv",
    "rtl/part/mbt_part_lane.sv",
    "rtl/part/mbt_part_mbist.sv",
    "rtl/part/mbt_part_weights.sv",
    "rtl/top/mbt_axi_slave.sv",
    "rtl/top/mbt_combiner.sv",
    "rtl/top/mbt_divider.sv",
    "rtl/top/mbt_dwell_ctrl.sv",
    "rtl/top/mbt_kalman.sv",
    "rtl/top/mbt_mac.sv",
    "rtl/top/mbt_mbist_ctrl.sv",
    "rtl/top/mbt_monopulse.sv",
    "rtl/top/mbt_nav.sv",
    "rtl/top/mbt_part_slice.sv",
    "rtl/top/mbt_records.sv",
    "rtl/top/mbt_regs.sv",
    "rtl/top/mbt_steer.sv",
    "rtl/top/mbt_tap.sv",
    "rtl/top/mbt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "aclk",
      "period_ns": 15.036,
      "target_ns": 15.036
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbt_tb",
    "files": [
      "model/mbt_model_pkg.sv",
      "tb/mbt_fault_pkg.sv",
      "tb/mbt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi +aclk_phase=1",
      "+test=reset_tap",
      "+test=axi +aclk_phase=0",
      "+test=axi +aclk_phase=1",
      "+test=bist_tracking",
      "+test=bist_stopped",
      "+test=steer",
      "+test=errors",
      "+test=long_dwell",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "mbt_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mbt_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}