{
  "top": "lafayette_cdr",
  "files": [
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_sync.sv",
    "rtl/cdr_isolate.sv",
    "rtl/cdr_history_ram.sv",
    "rtl/cdr_sine_table.sv",
    "rtl/cdr_band_correlator.sv",
    "rtl/cdr_window_timer.sv",
    "rtl/cdr_prefix_adder.sv",
    "rtl/cdr_history.sv",
    "rtl/cdr_history_readback.sv",
    "rtl/cdr_cordic.sv",
    "rtl/cdr_delay_estimator.sv",
    "rtl/cdr_mm_detector.sv",
    "rtl/cdr_loop_filter.sv",
    "rtl/cdr_rotator_coder.sv",
    "rtl/cdr_regfile.sv",
    "rtl/lafayette_cdr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lafayette_cdr_tb",
    "files": ["tb/lafayette_cdr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=two_band",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=history_wrap",
      "+test=valid_gaps",
      "+test=saturation",
      "+test=code_wrap",
      "+test=band_return",
      "+test=lanes",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lafayette_cdr_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lafayette_cdr_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
