{
  "top": "riverain_ilu",
  "files": [
    "rtl/ilu_pkg.sv",
    "rtl/ilu_clock_gate.sv",
    "rtl/ilu_reset_sync.sv",
    "rtl/ilu_sram_row.sv",
    "rtl/ilu_sram_map.sv",
    "rtl/ilu_axi_endpoint.sv",
    "rtl/ilu_regfile.sv",
    "rtl/ilu_row_writer.sv",
    "rtl/ilu_mode_map.sv",
    "rtl/ilu_divider.sv",
    "rtl/ilu_luma_decision.sv",
    "rtl/ilu_chroma_decision.sv",
    "rtl/ilu_macroblock_kind.sv",
    "rtl/ilu_position.sv",
    "rtl/ilu_window.sv",
    "rtl/ilu_luma_coefficients.sv",
    "rtl/ilu_luma_lane.sv",
    "rtl/ilu_chroma_lane.sv",
    "rtl/ilu_output.sv",
    "rtl/riverain_ilu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_ctrl",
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
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "riverain_ilu_tb",
    "files": [
      "tb/ilu_tb_pkg.sv",
      "tb/riverain_ilu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ratio15",
      "+test=modes",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=sequence",
      "+test=core_reset",
      "+test=control_reset",
      "+test=reset_sweep",
      "+test=axi",
      "+test=annex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ilu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": "luma_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}