{
  "top": "mbt_part",
  "files": [
    "rtl/common/mbt_pkg.sv",
    "rtl/common/mbt_clock_gate.sv",
    "rtl/common/mbt_march.sv",
    "rtl/common/mbt_sram_256x64.sv",
    "rtl/part/mbt_part.sv",
    "rtl/part/mbt_part_beam.sv",
    "rtl/part/mbt_part_cfg.sv",
    "rtl/part/mbt_part_history.sv",
    "rtl/part/mbt_part_input.sv",
    "rtl/part/mbt_part_lane.sv",
    "rtl/part/mbt_part_mbist.sv",
    "rtl/part/mbt_part_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mbt_tb",
    "files": [
      "rtl/common/mbt_sync.sv",
      "rtl/common/mbt_reset_sync.sv",
      "rtl/common/mbt_sram_256x48.sv",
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
      "rtl/top/mbt_top.sv",
      "model/mbt_model_pkg.sv",
      "tb/mbt_fault_pkg.sv",
      "tb/mbt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mbt_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}