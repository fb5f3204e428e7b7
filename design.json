{
  "top": "medlar_dedx",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_2p_512x32.sv",
    "rtl/ram_1p_512x64.sv",
    "rtl/ram_1p_512x16.sv",
    "rtl/ram_1p_256x48.sv",
    "rtl/ram_1p_64x64.sv",
    "rtl/first_set.sv",
    "rtl/sample_fifo.sv",
    "rtl/stream_parser.sv",
    "rtl/config_regs.sv",
    "rtl/cluster_finder.sv",
    "rtl/gain_stage.sv",
    "rtl/cluster_buffer.sv",
    "rtl/track_slots.sv",
    "rtl/association.sv",
    "rtl/state_update.sv",
    "rtl/result_unit.sv",
    "rtl/medlar_dedx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "link_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "link_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "medlar_dedx_tb",
    "files": ["tb/dedx_model.sv", "tb/dedx_stimulus.sv", "tb/medlar_dedx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min +seed=3",
      "+test=config",
      "+test=fifo",
      "+test=abort",
      "+test=seeds",
      "+test=saturation",
      "+test=backlog",
      "+test=ready",
      "+test=overflow",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dedx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
