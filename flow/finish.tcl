# ------------------------------------------------------------------------------
# finish.tcl
# Fill, final views and extracted timing
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

read_corner_db $build_dir/6_eco/csf.odb
set_parasitics

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $build_dir/7_finish/csf.odb
write_def     $build_dir/7_finish/csf.def
write_verilog $build_dir/7_finish/csf.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_finish/csf.spef

# The parasitics are read after each set of constraints, because loads set
# later are not timed until then.
set summary [open $build_dir/7_finish/summary.txt w]
puts $summary "func"
read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $build_dir/7_finish/csf.spef }
write_timing_summary $summary {clk_core clk_reg}
puts $summary ""
write_cell_summary $summary
puts $summary ""
write_clock_summary $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/7_finish/electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $build_dir/7_finish/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/7_finish/hold.rpt

# The first named mode takes the place of the functional constraints, so the
# shift mode is timed on its own constraints alone.
puts $summary ""
puts $summary "shift"
set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $build_dir/7_finish/csf.spef }
write_timing_summary $summary {clk_core}
close $summary
