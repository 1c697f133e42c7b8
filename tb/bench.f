// ------------------------------------------------------------------------------
// bench.f
// Source list of the testbench for the simulators
// ------------------------------------------------------------------------------
rtl/macros/fakeram7_256x32.v
rtl/macros/fakeregfile_32x46.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/csf_reset_sync.sv
rtl/csf_clock_gate.sv
rtl/csf_clock_reset.sv
rtl/csf_coef_ram.sv
rtl/csf_history_ram.sv
rtl/csf_tap_column.sv
rtl/csf_filter_path.sv
rtl/csf_hb_cascade.sv
rtl/csf_band_detector.sv
rtl/csf_controller.sv
rtl/csf_crossfade.sv
rtl/csf_regs.sv
rtl/csf.sv
tb/csf_tb_pkg.sv
tb/csf_tb.sv
