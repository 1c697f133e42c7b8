# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair of the routed block on extracted parasitics
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

read_corner_db $build_dir/6_route/csf.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

set eco_dir $build_dir/6_eco
set block   [ord::get_db_block]
set spef    $eco_dir/before.spef
set summary [open $eco_dir/summary.txt a]

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# The functional mode frees the test inputs, as at the clock tree, so that the
# scan shift paths are repaired too. The shift mode, once named, takes the
# place of the functional constraints. The parasitics extracted before the
# repair are read after each set of constraints, because loads set later are
# not timed until then. Nets changed by the first mode's repair are timed in
# the second on those older parasitics, and the figures after the route, from
# a new extraction, show the result.
proc read_mode {mode} {
    if {$mode eq "func"} {
        read_func_sdc 1
        unset_case_analysis [get_ports {scan_en test_mode}]
    } else {
        set ::clock_tree_built 1
        read_sdc -mode shift $::shift_sdc
    }
    foreach corner {slow fast} { read_spef -corner $corner $::spef }
}

proc worst_slack_of {delay clocks} {
    set worst {}
    foreach corner {slow fast} {
        foreach clock $clocks {
            set slack [lindex [slack_summary $delay $corner $clock] 0]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
    }
    return $worst
}

proc electrical_violations {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [llength [regexp -all -inline -line {\(VIOLATED\)\s*$} $report]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cell masters and places before the repair, to find what it changed
proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

# Only new and resized cells move in legalization.
set cells_before [cell_table]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Each repair runs only where its target is missed, so that a database that
# needs nothing is kept as it is. Setup repair leaves the clock tree alone.
set repairs {}
read_mode func
if {[electrical_violations] > 0} {
    repair_design
    lappend repairs design
}
if {[worst_slack_of max {clk_core clk_reg}] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    lappend repairs setup
}
if {[worst_slack_of min {clk_core clk_reg}] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
    lappend repairs "func hold"
}

read_mode shift
if {[worst_slack_of min {clk_core}] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
    lappend repairs "shift hold"
}

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set cells_after [cell_table]
set changed {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        lappend changed $name
    }
}
set removed 0
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} { incr removed }
}

# Every net on a new, resized or moved cell loses its wires, and is routed
# again by the incremental global route and the detailed route.
set touched [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

puts $summary [format "%-28s %s" "repairs run" [expr {[llength $repairs] ? [join $repairs ", "] : "none"}]]
puts $summary [format "%-28s %d" "cells added or changed" [llength $changed]]
puts $summary [format "%-28s %d" "cells removed" $removed]
puts $summary [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $summary ""

# ------------------------------------------------------------------------------
# Incremental detailed route
# ------------------------------------------------------------------------------

# A repair may also rewire nets without moving a cell, so the router runs
# after any repair.
if {![llength $repairs]} {
    puts $summary "No target was missed, so nothing was repaired and the routed database is kept as it was."
    puts "ECO: no target was missed, nothing was repaired"
} else {
    file delete $eco_dir/drc.rpt
    detailed_route -output_drc $eco_dir/drc.rpt \
        -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
        -verbose 1
    if {![file exists $eco_dir/drc.rpt] || [file size $eco_dir/drc.rpt] > 0} {
        error "the ECO route left violations or no report, see $eco_dir/drc.rpt"
    }
}

# Every signal net with a driver and a load must be wired.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unwired }
}
puts $summary [format "%-28s %d" "nets without wires" $unwired]
puts $summary ""
close $summary
if {$unwired} { error "$unwired nets have no wires after the ECO route" }

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $eco_dir/csf.odb
