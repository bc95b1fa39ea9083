{
  "top": "batken_tpr",
  "files": [
    "rtl/tpr_pkg.sv",
    "rtl/tpr_sync2.sv",
    "rtl/tpr_reset_sync.sv",
    "rtl/tpr_clock_gate.sv",
    "rtl/tpr_fifo.sv",
    "rtl/tpr_bank.sv",
    "rtl/tpr_sram_512x64.sv",
    "rtl/tpr_sram_64x64.sv",
    "rtl/tpr_stream_in.sv",
    "rtl/tpr_tile_writer.sv",
    "rtl/tpr_crossbar.sv",
    "rtl/tpr_coef_reader.sv",
    "rtl/tpr_tag_queue.sv",
    "rtl/tpr_lane_sequencer.sv",
    "rtl/tpr_geometry.sv",
    "rtl/tpr_interp_lane.sv",
    "rtl/tpr_lane.sv",
    "rtl/tpr_output_packer.sv",
    "rtl/tpr_ahb_slave.sv",
    "rtl/tpr_bridge_core.sv",
    "rtl/tpr_regs.sv",
    "rtl/tpr_mbist.sv",
    "rtl/tpr_tap.sv",
    "rtl/batken_tpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_batken_tpr",
    "files": ["tb/tb_batken_tpr.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["TPR_IDCODE=3B7E0001", "TPR_CONFIG=00000302", "TPR_REVISION=3"],
    "plusargs": [
      "+test=helical",
      "+test=peak",
      "+test=backpressure",
      "+test=framing",
      "+test=tlast",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_test",
      "+test=mbist",
      "+test=rows",
      "+test=corner_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_helical_rays_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
