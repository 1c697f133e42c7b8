# ------------------------------------------------------------------------------
# repair.tcl
# Repair of the edited layout on its new nets alone
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

read_corner_db $build_dir/6_edit/csf.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

set repair_dir $build_dir/6_eco
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set spef       $repair_dir/before.spef
file mkdir $repair_dir

# ------------------------------------------------------------------------------
# Objects of the ECO
# ------------------------------------------------------------------------------

# The edit names its cells and nets with its prefix, and the register by its
# RTL name. Everything else is from the start layout and stays untouched.
set eco_prefix   [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "port_reset"}]
set eco_register [expr {[info exists ::env(ECO_REGISTER)] ? $::env(ECO_REGISTER) : "u_clock_reset.port_open*"}]

proc is_new_inst {name} {
    expr {[string match ${::eco_prefix}_* $name] || [string match $::eco_register $name]}
}

set new_cells {}
set old_cells {}
foreach inst [$block getInsts] {
    if {[is_new_inst [$inst getName]]} { lappend new_cells $inst } else { lappend old_cells $inst }
}
set new_net_names {}
foreach net [$block getNets] {
    if {[string match ${eco_prefix}_* [$net getName]]} { lappend new_net_names [$net getName] }
}
if {[llength $new_cells] == 0 || [llength $new_net_names] == 0} { error "no cell or net of the edit found" }

extract_parasitics -ext_model_file $extraction_rules
write_spef $spef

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

# Every cell and net of the start layout is kept from the repair. The database stores the
# marks, so those that it held before are noted and given back at the end,
# where the others are cleared: a supply net left marked gets no pins from
# the finish stage's global connection.
set marked_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend marked_insts $inst }
}
set marked_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend marked_nets $net }
}

proc keep_start {} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst $::new_cells { unset_dont_touch [get_cells [$inst getName]] }
    foreach name $::new_net_names { unset_dont_touch [get_nets $name] }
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

# Electrical misses on the pins of the new nets, the new register's included
set new_net_pins {}
foreach name $new_net_names {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend new_net_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

proc new_net_violations {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set count 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin] && [lsearch -exact $::new_net_pins $pin] >= 0} {
            incr count
        }
    }
    return $count
}

# Slack of the pins of the new cells, the worst of each check
proc new_cell_slack {delay} {
    set worst {}
    foreach inst $::new_cells {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# The clock leaf that the new register joined takes one more pin. Its other
# sinks' hold is reported, since the repair may not touch them.
set open_flop {}
foreach inst $new_cells {
    if {[string match $eco_register [$inst getName]]} { set open_flop $inst }
}
if {$open_flop eq ""} { error "no register $eco_register in the edited database" }
set open_leaf [[$open_flop findITerm CLK] getNet]

proc leaf_sink_hold {} {
    set worst {}
    foreach iterm [$::open_leaf getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $::open_flop} continue
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

set cells_before [cell_table]
global_route -start_incremental

set summary [open $repair_dir/summary.txt w]
set repairs {}
foreach mode {func shift} {
    read_mode $mode
    keep_start
    set setup [new_cell_slack max]
    set hold  [new_cell_slack min]
    puts $summary [format "%-6s before  new-cell setup %8s ps  hold %8s ps  electrical %d  leaf %s hold %s ps" \
        $mode $setup $hold [new_net_violations] [$open_leaf getName] [leaf_sink_hold]]
    if {$mode eq "func" && [new_net_violations] > 0} {
        repair_design
        lappend repairs design
    }
    if {$mode eq "func" && $setup ne "" && $setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
        lappend repairs setup
    }
    if {$hold ne "" && $hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
        lappend repairs "$mode hold"
    }
}

# ------------------------------------------------------------------------------
# Placement of repair cells
# ------------------------------------------------------------------------------

set cells_after [cell_table]
set changed {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} { lappend changed $name }
}
foreach name $changed {
    if {![dict exists $cells_before $name]} continue
    if {![is_new_inst $name]} { error "the repair changed the cell $name of the start layout" }
}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} { error "the repair removed the cell $name" }
}

# A cell that the repair adds or resizes takes over the nearest run of fill
# that is wide enough.
source eco/port_reset/fill.tcl
set fill_removed 0
if {[llength $changed]} {
    foreach name $changed {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus NONE
        lassign [free_sites_for $inst $x $y $fill_cells] removed distance
        incr fill_removed $removed
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed [$inst getName]] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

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
puts $summary [format "%-28s %d" "fill cells taken out" $fill_removed]
puts $summary [format "%-28s %d" "nets routed again" [dict size $touched]]
foreach name $changed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $summary [format "  %-32s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

if {[llength $changed]} {
    file delete $repair_dir/drc.rpt
    detailed_route -output_drc $repair_dir/drc.rpt \
        -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
        -verbose 1
    if {![file exists $repair_dir/drc.rpt] || [file size $repair_dir/drc.rpt] > 0} {
        error "the repair route left violations or no report, see $repair_dir/drc.rpt"
    }
} else {
    puts $summary "No new net missed a target, so the edited database is kept as it was."
}

set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unwired }
}
puts $summary [format "%-28s %d" "nets without wires" $unwired]
close $summary
if {$unwired} { error "$unwired nets have no wires after the repair route" }

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $marked_insts { $inst setDoNotTouch 1 }
foreach net $marked_nets { $net setDoNotTouch 1 }

write_db $repair_dir/csf.odb
