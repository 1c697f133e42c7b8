# ------------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in the scan shift mode
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

read_corner_db $build_dir/5_cts/csf.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# In the shift mode the register port's inputs count from the core clock's
# mean arrival, which lies some 30 ps ahead of the register clock's flops at
# FF. The functional repair times them against the register clock, so their
# hold is repaired here with the shift constraints alone.
set ::clock_tree_built 1
read_sdc $shift_sdc
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set summary [open $build_dir/5_shift_hold/summary.txt w]
write_timing_summary $summary {clk_core}
puts $summary ""
write_cell_summary $summary
close $summary

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/5_shift_hold/csf.odb
