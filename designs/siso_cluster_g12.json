{
  "top": "siso_cluster",
  "files": [
    "rtl/common/siso_clock_gate.sv",
    "rtl/lane/siso_acs.sv",
    "rtl/lane/siso_check_arm.sv",
    "rtl/lane/siso_bmu.sv",
    "rtl/lane/siso_llr.sv",
    "rtl/lane/siso_metric_store.sv",
    "rtl/lane/siso_symbol_store.sv",
    "rtl/lane/siso_window_ctrl.sv",
    "rtl/lane/siso_lane.sv",
    "rtl/spine/siso_align_stage.sv",
    "rtl/spine/siso_cfg_parser.sv",
    "rtl/spine/siso_clip_station.sv",
    "rtl/spine/siso_drop_window.sv",
    "rtl/spine/siso_scaler.sv",
    "rtl/spine/siso_station.sv",
    "rtl/siso_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "siso_cluster_tb",
    "files": [
      "tb/siso_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=config",
      "+test=erase",
      "+test=extreme",
      "+test=slots",
      "+test=reset_symbol",
      "+test=reset_config",
      "+test=corner",
      "+test=levels",
      "+test=probe"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/siso_model/__main__.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "siso_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siso_cluster_g12/config.mk",
    "sdc": [
      "constraints/siso_cluster_g12.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_symbols_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
