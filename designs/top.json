{
  "top": "levee_dre",
  "files": [
    "rtl/common/levee_clock_gate.v",
    "rtl/common/levee_reset_sync.v",
    "rtl/common/levee_sram_512x64.v",
    "rtl/common/levee_sync.v",
    "rtl/lane/lane_control/lane_control.v",
    "rtl/lane/lane_correlator/lane_correlator.v",
    "rtl/lane/lane_correlator/lane_correlator_binning.v",
    "rtl/lane/lane_correlator/lane_correlator_engine.v",
    "rtl/lane/lane_correlator/lane_correlator_mult.v",
    "rtl/lane/lane_correlator/lane_correlator_refine.v",
    "rtl/lane/lane_correlator/lane_correlator_score.v",
    "rtl/lane/lane_gradient/lane_gradient.v",
    "rtl/lane/lane_interpolator/lane_interpolator.v",
    "rtl/lane/lane_interpolator/lane_interpolator_fetch.v",
    "rtl/lane/lane_interpolator/lane_interpolator_filter.v",
    "rtl/lane/lane_interpolator/lane_interpolator_position.v",
    "rtl/lane/lane_interpolator/lane_interpolator_weights.v",
    "rtl/lane/lane_live_store/lane_live_store.v",
    "rtl/lane/lane_live_store/lane_live_store_binning.v",
    "rtl/lane/lane_live_store/lane_live_store_fifo.v",
    "rtl/lane/lane_ref_store/lane_ref_store.v",
    "rtl/lane/lane_ref_store/lane_ref_store_fifo.v",
    "rtl/lane/levee_lane.v",
    "rtl/top/dre_frame_control.v",
    "rtl/top/dre_fs_rx.v",
    "rtl/top/dre_live_dist.v",
    "rtl/top/dre_out_merge.v",
    "rtl/top/dre_peak_merge.v",
    "rtl/top/dre_regs.v",
    "rtl/top/dre_seam.v",
    "rtl/top/dre_sensor_rx.v",
    "rtl/top/dre_solver.v",
    "rtl/top/dre_solver_divider.v",
    "rtl/top/levee_dre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "sen_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "cfg_clk",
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
      "port": "sen_rst_n",
      "active": "low"
    },
    {
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "levee_tb",
    "files": [
      "tb/levee_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=seams +cases=pivot_zero,faint",
      "+test=flat_lines +cases=line_offset,line_pair",
      "+test=regs",
      "+test=link",
      "+test=late_ref",
      "+test=too_fast",
      "+test=rst_core",
      "+test=rst_sensor",
      "+test=rst_cfg",
      "+test=rst_min +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/levee_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "levee_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
