# ------------------------------------------------------------------------------
# edit.tcl
# Overrun hold and ID cells on the finished 1.7 layout
# ------------------------------------------------------------------------------

# It runs in the patched copy, whose build folder holds the patched synthesis.
# START_DB is the finished 1.7 database, START_RECORD the register record of
# its synthesis and START_CHAINS its chain table.
source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

set edit_dir $build_dir/6_edit
file mkdir $edit_dir

read_corner_db $::env(START_DB)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

global_route -start_incremental

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Registers by RTL name
# ------------------------------------------------------------------------------

proc read_register_record {file} {
    set record [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] source fate instance pin polarity
        if {$fate ne "kept"} continue
        if {$pin ne "QN" || $polarity ne "inverted"} { error "$file: $source is not stored inverted on QN" }
        dict set record $source $instance
    }
    close $channel
    return $record
}

set old_registers [read_register_record $::env(START_RECORD)]
set new_registers [read_register_record $build_dir/1_synth/registers.tsv]

proc register_inst {source} {
    if {![dict exists $::old_registers $source]} { error "no register $source in the 1.7 record" }
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} [dict get $::old_registers $source]]]
    if {$inst eq "NULL"} { error "register $source is not in the 1.7 database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc inverted {source} { pin_net [register_inst $source] QN }

# The hold register is the only one that the patched record adds.
set added {}
dict for {source instance} $new_registers {
    if {![dict exists $old_registers $source]} { lappend added $source }
}
if {$added ne "overrun_hold"} { error "the patched record adds {$added}, not overrun_hold alone" }

# ------------------------------------------------------------------------------
# Signals that the new logic reads
# ------------------------------------------------------------------------------

# The core reset is core_request or no restart edge yet, so the core runs
# while core_request is low and either restart edge bit is set.
set flag_flop [register_inst overrun_flag]
set signal(flag_n)        [pin_net $flag_flop QN]
set signal(request_n)     [inverted u_clock_reset.core_request]
set signal(edges0_n)      [inverted {u_clock_reset.restart_edges[0]}]
set signal(edges1_n)      [inverted {u_clock_reset.restart_edges[1]}]
set signal(reg_reset_n)   [inverted u_clock_reset.reg_reset]
foreach bit {0 1} { set signal(read_state${bit}_n) [inverted "u_regs.read_state\[$bit\]"] }
for {set bit 0} {$bit < 13} {incr bit} {
    set signal(address${bit}_n) [inverted "u_regs.read_address\[$bit\]"]
}

# out_valid and bit 4 of the read data take their 1.7 next value through a
# new gate each.
set valid_flop [register_inst u_crossfade.out_valid]
set data_flop  [register_inst {u_regs.s_axi_rdata[4]}]
set signal(valid_next) [pin_net $valid_flop D]
set signal(data4_next) [pin_net $data_flop D]

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

set db [ord::get_db]
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block g11_eco_$name]
    }
    return [dict get $::new_nets $name]
}

set hold_name [string map {\[ \\\[ \] \\\]} [dict get $new_registers overrun_hold]]
set hold_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $hold_name]
[$hold_flop findITerm QN] connect [new_net hold_n]
[$hold_flop findITerm D]  connect [new_net next]

# Each entry is a cell, its master and its pins. A signal of the tables above
# is named by its key, and a new net by its name. The ID term is the read of
# address 0 in the read state R_EXECUTE (state 1) with both resets low, at
# which 1.7 loads 0 into bit 4.
set gates {
    edges_any    NAND2x1 {A edges0_n B edges1_n             Y restart_done}
    core_run     AND2x2  {A request_n B restart_done        Y core_running}
    hold_any     NAND2x1 {A hold_n B flag_n                 Y hold_or_flag}
    hold_in      AND2x2  {A hold_or_flag B core_running     Y next}
    hold_drive   BUFx4f  {A hold_n                          Y east}
    valid_gate   AND2x2  {A valid_next B east               Y valid_d}

    id_state     INVx1   {A read_state0_n                   Y read_state0}
    id_a         AND5x1  {A read_state1_n B core_running C reg_reset_n
                          D address0_n E address1_n          Y id_a}
    id_b         AND5x1  {A address2_n B address3_n C address4_n
                          D address5_n E address6_n          Y id_b}
    id_c         AND5x1  {A address7_n B address8_n C address9_n
                          D address10_n E address11_n        Y id_c}
    id_term      AND5x1  {A id_a B id_b C id_c D address12_n E read_state0 Y id_read}
    id_merge     OR2x2   {A data4_next B id_read            Y data4_d}
}

set new_gates {}
foreach {key cell pins} $gates {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "no master $cell" }
    set inst [odb::dbInst_create $block $master g11_eco_gate_$key]
    set gate($key) $inst
    lappend new_gates $inst
    foreach {pin name} $pins {
        if {[info exists signal($name)]} {
            set net $signal($name)
        } else {
            set net [new_net $name]
        }
        [$inst findITerm $pin] connect $net
    }
}

foreach {flop net} [list $valid_flop valid_d $data_flop data4_d] {
    set d [$flop findITerm D]
    $d disconnect
    $d connect [new_net $net]
}

dict for {name net} $new_nets {
    if {[$block findInst [$net getName]] ne "NULL"} { error "net [$net getName] has the name of a cell" }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "net g11_eco_$name has $drivers drivers and $loads loads" }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The hold register, its next-state gates and the buffer start beside
# overrun_flag, whose clock leaf the register joins. The out_valid gate
# starts beside out_valid and the ID gates beside the read data flop. The
# core-run gates start between the reset unit and the flag.
set new_cells [concat [list $hold_flop] $new_gates]
foreach key {hold_any hold_in hold_drive} { set place($gate($key)) [inst_centre $flag_flop] }
set place($hold_flop) [inst_centre $flag_flop]
set place($gate(valid_gate)) [inst_centre $valid_flop]
foreach key {id_state id_a id_b id_c id_term id_merge} { set place($gate($key)) [inst_centre $data_flop] }
lassign [inst_centre $flag_flop] fx fy
lassign [inst_centre [register_inst u_clock_reset.core_request]] rx ry
foreach key {edges_any core_run} {
    set place($gate($key)) [list [expr {($fx + $rx) / 2}] [expr {($fy + $ry) / 2}]]
}

# Each cell takes the nearest run of fill that is wide enough. The finish
# stage fills the sites that stay free.
source eco/port_reset/fill.tcl
set fill_removed 0
set displacement {}
foreach inst $new_cells {
    lassign $place($inst) x y
    lassign [free_sites_for $inst $x $y $fill_cells] removed distance
    incr fill_removed $removed
    lappend displacement [$inst getName] $distance
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The hold register joins the leaf of overrun_flag. That leaf must reach the
# clk_core port through buffers and inverters alone, so that it runs in
# every cycle, idle, reset and scan included, whatever the clock gates do.
set leaf [pin_net $flag_flop CLK]
set tree {}
set net $leaf
while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        error "the leaf of overrun_flag passes [$driver getName] ($master), which is not a buffer"
    }
    lappend tree [list [$net getName] [$driver getName] $master {*}[inst_centre $driver]]
    set net [pin_net $driver A]
}
if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} { error "the leaf of overrun_flag starts at [$net getName]" }
[$hold_flop findITerm CLK] connect $leaf

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The hold register goes into the chain whose link passes nearest to it,
# between two flops of that chain, and takes over the later flop's scan input
# net and scan enable. A link is taken only where the earlier flop's output
# has setup slack to spare in 1.7.
set chain_file $::env(START_CHAINS)
set channel [open $chain_file]
gets $channel header
set chain_rows {}
while {[gets $channel line] >= 0} { lappend chain_rows [split $line "\t"] }
close $channel

read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $::env(START_SPEF) }
set scan_slack_min 60

proc output_slack {inst} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin name] eq "QN"} { return [get_property $pin slack_max] }
    }
    error "[$inst getName] has no QN pin"
}

foreach row $chain_rows {
    lassign $row chain position name
    set chain_flop($chain,$position) [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
}

lassign [inst_centre $hold_flop] x y
set best {}
foreach row $chain_rows {
    lassign $row chain position name
    if {$position == 0} continue
    set previous $chain_flop($chain,[expr {$position - 1}])
    set next $chain_flop($chain,$position)
    lassign [inst_centre $previous] px py
    lassign [inst_centre $next] nx ny
    set distance [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    if {[output_slack $previous] < $scan_slack_min} continue
    set best [list $distance $chain $position $next]
}
if {$best eq ""} { error "no chain link near the hold register" }
lassign $best distance chain position next

set scan_in [pin_net $next SI]
[$hold_flop findITerm SE] connect [pin_net $next SE]
[$next findITerm SI] disconnect
[$hold_flop findITerm SI] connect $scan_in
[$next findITerm SI] connect [new_net hold_n]

set channel [open $edit_dir/scan_chains.tsv w]
puts $channel $header
foreach row $chain_rows {
    lassign $row number at name
    if {$number == $chain && $at == $position} { puts $channel "$number\t$at\t[dict get $new_registers overrun_hold]" }
    if {$number == $chain && $at >= $position} { incr at }
    puts $channel "$number\t$at\t$name"
}
close $channel

global_connect

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net with a new or moved pin loses its wires and is routed again.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set net [pin_net $next SI]
dict set touched [$net getName] $net
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

file delete $edit_dir/drc.rpt
detailed_route -output_drc $edit_dir/drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    -verbose 1
if {![file exists $edit_dir/drc.rpt] || [file size $edit_dir/drc.rpt] > 0} {
    error "the edit route left violations or no report, see $edit_dir/drc.rpt"
}

set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unwired }
}
if {$unwired} { error "$unwired nets have no wires after the edit route" }

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $edit_dir/summary.txt w]
puts $summary [format "%-28s %d" "cells added" [llength $new_cells]]
puts $summary [format "%-28s %d" "nets added" [dict size $new_nets]]
puts $summary [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $summary [format "%-28s %d" "fill cells taken out" $fill_removed]
puts $summary ""
puts $summary [format "%-34s %-24s %9s %9s %9s" cell master x_um y_um from_um]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $summary [format "%-34s %-24s %9.3f %9.3f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $displacement [$inst getName]]]
}
puts $summary ""
puts $summary "Clock of the hold register, leaf first"
foreach entry $tree {
    lassign $entry net driver master x y
    puts $summary [format "  %-32s %-34s %-22s %8.2f %8.2f" $net $driver $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $summary ""
puts $summary [format "chain %d position %d, ahead of %s (%.1f um to both)" $chain $position [$next getName] \
    [expr {double($distance) / $dbu}]]
close $summary

set channel [open $edit_dir/nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

write_db $edit_dir/csf.odb
