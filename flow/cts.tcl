# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair at both corners
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

read_corner_db $build_dir/4_place/csf.odb
read_func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, as if they stayed low. The
# tree routes on M4 to M7, so it is built with M5's values.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree. The test
# inputs are freed after the constraints, so that the scan shift paths get
# their hold repair as well.
read_func_sdc 1
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

read_func_sdc 1
estimate_parasitics -placement

set summary [open $build_dir/5_cts/summary.txt w]
write_timing_summary $summary
puts $summary ""
write_cell_summary $summary
puts $summary ""
write_clock_summary $summary
close $summary

report_cts -out_file $build_dir/5_cts/cts.rpt
report_clock_skew -include_internal_latency -corner slow > $build_dir/5_cts/skew.rpt
report_clock_latency -include_internal_latency -corner slow >> $build_dir/5_cts/skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $build_dir/5_cts/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/5_cts/hold.rpt

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/5_cts/csf.odb
