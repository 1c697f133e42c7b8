# ------------------------------------------------------------------------------
# route.tcl
# Global and detailed routing
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

read_corner_db $build_dir/5_shift_hold/csf.odb
read_func_sdc 1
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The route stops on overflow, which is judged here before any detailed route.
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
global_route -congestion_report_file $build_dir/6_route/congestion.rpt -verbose

estimate_parasitics -global_routing
set summary [open $build_dir/6_route/global.txt w]
write_timing_summary $summary
close $summary

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/6_route/drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    -verbose 1

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/6_route/csf.odb
