{
  "top": "angle_engine",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/angle_pipeline.sv",
    "rtl/time_gate.sv",
    "rtl/track_sets.sv",
    "rtl/bank_update.sv",
    "rtl/histogram_update.sv",
    "rtl/peak_finder.sv",
    "rtl/result_queue.sv",
    "rtl/lane.sv",
    "rtl/reset_control.sv",
    "rtl/hit_input.sv",
    "rtl/track_input.sv",
    "rtl/result_output.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/angle_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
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
    }
  ],
  "bench": {
    "top": "angle_engine_tb",
    "files": [
      "tb/sram_model.sv",
      "tb/angle_engine_model_pkg.sv",
      "tb/angle_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short +then=partial",
      "+test=near_miss",
      "+test=seam",
      "+test=random +seed=1 +epochs=16",
      "+test=axi",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=cases",
      "+test=status +then=status_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/angle_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/grade_140.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pairs_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "ANGLE_ENGINE_BINS=128"
  ]
}
