{
  "top": "zanzibar_prml",
  "files": [
    "rtl/acs_node.sv",
    "rtl/acs_unit.sv",
    "rtl/branch_metrics.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gen.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_engine.sv",
    "rtl/coef_tap.sv",
    "rtl/config_copy.sv",
    "rtl/delay_line.sv",
    "rtl/detector.sv",
    "rtl/dfe_slicer.sv",
    "rtl/fir_transposed.sv",
    "rtl/front_end.sv",
    "rtl/interpolator.sv",
    "rtl/level_deltas.sv",
    "rtl/level_queue.sv",
    "rtl/level_tracker.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/output_port.sv",
    "rtl/phase_detector.sv",
    "rtl/ram_128x64.sv",
    "rtl/ram_32x46.sv",
    "rtl/ram_64x64.sv",
    "rtl/register_ring.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/reversal_buffer.sv",
    "rtl/ring_node.sv",
    "rtl/status_snapshot.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_recovery.sv",
    "rtl/traceback.sv",
    "rtl/trim.sv",
    "rtl/zanzibar_prml.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_1x",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zanzibar_prml_tb",
    "files": [
      "tb/zanzibar_prml_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=openloop",
      "+test=reset",
      "+test=soft_1x",
      "+test=soft_h",
      "+test=soft_q",
      "+test=div_sync",
      "+test=backpressure",
      "+test=levels",
      "+test=lock",
      "+test=jitter",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prml_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
