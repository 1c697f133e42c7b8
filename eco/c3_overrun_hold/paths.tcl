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
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "c3_hold"}]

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
    set next [get_nets -quiet ${::eco_prefix}_next]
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
            report_checks -path_delay $delay -corner $corner -to [get_ports out_valid] -digits 1 \
                -fields {fanout cap slew}
            set east [get_nets -quiet ${::eco_prefix}_east]
            if {[llength $east]} {
                report_checks -path_delay $delay -corner $corner -through $east -digits 1 -fields {fanout cap slew}
            }
        }
        append_report $text
    }
}

# The worst path through each net of 1.4 that was routed again, which its
# other loads see too. Tie nets carry no path.
proc rerouted_paths {} {
    set channel [open $::env(PATHS_NETS)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $names {
        if {[string match ${::eco_prefix}_* $name] || [string match spare_*_low* $name]} continue
        set net [get_nets -quiet $name]
        if {![llength $net]} { error "no net $name in $::env(PATHS_DB)" }
        foreach {delay corner} {max slow min fast} {
            with_output_to_variable text {
                puts "\nfunc, [expr {$delay eq "max" ? "setup" : "hold"}], $corner corner, through $name"
                report_checks -path_delay $delay -corner $corner -through $net -digits 1
            }
            append_report $text
        }
    }
}

read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF) }
hold_paths func
rerouted_paths

with_output_to_variable text {
    puts "\nfunc, the new nets, slow corner"
    foreach net [get_nets -quiet ${eco_prefix}_*] { report_net -digits 1 $net }
}
append_report $text

# The worst hold into the other sinks of the hold register's clock leaf, if
# one is named, since the leaf gained a pin and was routed again
if {[info exists ::env(PATHS_LEAF)]} {
    with_output_to_variable text {
        puts "\nfunc, hold, fast corner, sinks of $::env(PATHS_LEAF)"
        set sinks {}
        foreach pin [get_pins -of_objects [get_nets $::env(PATHS_LEAF)] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match overrun_hold* [get_full_name $cell]]} continue
            foreach data [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_full_name $data] ne [get_full_name $pin]} { lappend sinks $data }
            }
        }
        report_checks -path_delay min -corner fast -to $sinks -digits 1
    }
    append_report $text
}

set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF) }
hold_paths shift
