# ------------------------------------------------------------------------------
# retime.tcl
# Setup endpoints of a finished layout under the functional constraints that
# FUNC_SDC names, at the slow corner with its extracted parasitics
# ------------------------------------------------------------------------------

# CHECK_DEF and CHECK_SPEF name the layout, RETIME_OUT the endpoint table.
set ::env(CHECK_CORNER) slow
set ::env(CHECK_CLOCKS) propagated
source checks/load_design.tcl

set out [open $::env(RETIME_OUT) w]
puts $out "endpoint\tclock\tslack_ps\tstartpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max 50.0 -sort_by_slack] {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    puts $out [format "%s\t%s\t%.1f\t%s" $end $clock [get_property $path slack] $start]
}
close $out
report_checks -path_delay max -group_path_count 6 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(RETIME_OUT).paths
report_tns
report_wns
