# ------------------------------------------------------------------------------
# finish.tcl
# Database, views and extracted timing of the ECO layout
# ------------------------------------------------------------------------------

# The spliced DEF is the layout: the 1.4 database with the new connections and
# the wires of the ECO's nets. Fill is that of 1.4 and stays.
source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

set finish_dir $build_dir/7_finish

read_corner_views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/6_route/eco.def
set_parasitics
check_placement -verbose

write_db      $finish_dir/csf.odb
write_def     $finish_dir/csf.def
write_verilog $finish_dir/csf.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $finish_dir/csf.spef

set summary [open $finish_dir/summary.txt w]
puts $summary "func"
read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $finish_dir/csf.spef }
write_timing_summary $summary {clk_core clk_reg}
puts $summary ""
write_clock_summary $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $finish_dir/electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 10 > $finish_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $finish_dir/hold.rpt

puts $summary ""
puts $summary "shift"
set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $finish_dir/csf.spef }
write_timing_summary $summary {clk_core}
close $summary
