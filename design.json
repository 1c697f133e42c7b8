{
  "top": "csf",
  "files": [
    "rtl/csf_reset_sync.sv",
    "rtl/csf_clock_gate.sv",
    "rtl/csf_clock_reset.sv",
    "rtl/csf_coef_ram.sv",
    "rtl/csf_history_ram.sv",
    "rtl/csf_tap_column.sv",
    "rtl/csf_filter_path.sv",
    "rtl/csf_hb_cascade.sv",
    "rtl/csf_band_detector.sv",
    "rtl/csf_controller.sv",
    "rtl/csf_crossfade.sv",
    "rtl/csf_regs.sv",
    "rtl/csf.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "csf_tb",
    "files": ["tb/csf_tb_pkg.sv", "tb/csf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bw20",
      "+test=crossfade",
      "+test=cut",
      "+test=timeout",
      "+test=ownership",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=phase",
      "+test=registers",
      "+test=detectors",
      "+test=gainloop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csf_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/csf_func.sdc", "flow/csf_shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_output_bw100", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": [
    "Design and implementation of a heterogeneous dual-core microcontroller based on DSP and ARM"
  ]}
}
