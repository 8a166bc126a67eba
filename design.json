{
  "top": "srch",
  "files": [
    "rtl/srch_sync.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_clock_gate.sv",
    "rtl/srch_sram.sv",
    "rtl/srch_capture.sv",
    "rtl/srch_code.sv",
    "rtl/srch_window.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_rotator.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_pathlist.sv",
    "rtl/srch_seq.sv",
    "rtl/srch_ring.sv",
    "rtl/srch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2338, "target_ns": 7.2338},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "srch_tb",
    "files": ["tb/srch_tb_node.sv", "tb/srch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decisions,count_wrap",
      "+test=frame_boundary,frame_start_sweep",
      "+test=saturation",
      "+test=code_change",
      "+test=abort,stalled_abort",
      "+test=core_reset",
      "+test=short_reset",
      "+test=ring_reset",
      "+test=ring_registers",
      "+test=random",
      "+test=short_list"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srch_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/srch_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
