# ------------------------------------------------------------------------------
# paths.tcl
# Paths through the overrun hold of the ECO
# ------------------------------------------------------------------------------

# PATHS_DB and PATHS_SPEF name the layout, so that the 1.4 layout is reported
# the same way. Timing is against the full period: the spare reserve binds the
# flow, and its use is the difference between the two layouts.
source flow/settings.tcl
source flow/sram_views.tcl

read_corner_db $::env(PATHS_DB)
set_parasitics
set control_reserve_ps 0

set report $::env(PATHS_REPORT)
set channel [open $report w]
puts $channel "Paths through the overrun hold, $::env(PATHS_DB)"
close $channel

proc append_report {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

proc eco_endpoints {} {
    set pins [get_pins {u_crossfade.out_valid*/D}]
    set next [get_nets -quiet c3_hold_next]
    if {[llength $next]} {
        foreach pin [get_pins -of_objects $next -filter "direction == input"] { lappend pins $pin }
    }
    return $pins
}

proc hold_paths {mode} {
    foreach {delay corner} {max slow min fast min slow} {
        with_output_to_variable text {
            puts "\n$mode, [expr {$delay eq "max" ? "setup" : "hold"}], $corner corner"
            foreach pin [eco_endpoints] {
                report_checks -path_delay $delay -corner $corner -to $pin -digits 1 -fields {fanout cap slew}
            }
            report_checks -path_delay $delay -corner $corner -from [get_cells {u_crossfade.sum_valid*}] \
                -to [get_pins {u_crossfade.out_valid*/D}] -digits 1 -fields {fanout cap slew}
            set east [get_nets -quiet c3_hold_east]
            if {[llength $east]} {
                report_checks -path_delay $delay -corner $corner -through $east -digits 1 -fields {fanout cap slew}
            }
        }
        append_report $text
    }
}

read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF) }
hold_paths func

with_output_to_variable text {
    puts "\nfunc, the new nets, slow corner"
    foreach net [get_nets -quiet c3_hold_*] { report_net -digits 1 $net }
}
append_report $text

set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF) }
hold_paths shift
