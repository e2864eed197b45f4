{
  "top": "almada_tsdf",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/voxel_sram.v",
    "rtl/booth_mul_add.v",
    "rtl/point_skid.v",
    "rtl/voxelizer.v",
    "rtl/bank_router.v",
    "rtl/bank_queue.v",
    "rtl/update_lane.v",
    "rtl/brick_engine.v",
    "rtl/core_control.v",
    "rtl/axil_regs.v",
    "rtl/almada_tsdf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_reg", "period_ns": 16.666, "target_ns": 16.666}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "almada_tsdf_tb",
    "files": ["tb/almada_tsdf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=repeat",
      "+test=merge",
      "+test=lane",
      "+test=apply",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=page",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsdf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/almada_tsdf.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["Reconfigurable Multi-Precision Multipliers for Energy-Efficient CNN Acceleration"]
  }
}
