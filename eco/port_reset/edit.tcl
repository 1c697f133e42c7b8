# ------------------------------------------------------------------------------
# edit.tcl
# Register port output gating on the finished 1.2 layout
# ------------------------------------------------------------------------------

# It runs in the patched copy, whose build folder holds the patched synthesis.
# START_DB is the finished 1.2 database, START_RECORD the register record of
# the 1.1 synthesis, which names its registers.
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
        dict set record $source [list $instance $pin $polarity]
    }
    close $channel
    return $record
}

set old_registers [read_register_record $::env(START_RECORD)]
set new_registers [read_register_record $build_dir/1_synth/registers.tsv]

proc register_inst {source} {
    if {![dict exists $::old_registers $source]} { error "no register $source in the 1.1 record" }
    lassign [dict get $::old_registers $source] name pin polarity
    if {$pin ne "QN" || $polarity ne "inverted"} { error "$source is not stored inverted on QN" }
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} { error "register $source is not in the 1.2 database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# The new register is the only one that the patched record adds.
set added {}
dict for {source entry} $new_registers {
    if {![dict exists $old_registers $source]} { lappend added $source }
}
if {$added ne "u_clock_reset.port_open"} { error "the patched record adds {$added}, not port_open alone" }
lassign [dict get $new_registers u_clock_reset.port_open] open_name open_pin open_polarity
if {$open_pin ne "QN" || $open_polarity ne "inverted"} { error "port_open is not stored inverted on QN" }

# ------------------------------------------------------------------------------
# Signals that the new logic reads
# ------------------------------------------------------------------------------

# D of port_open is the inverse of reg_reset, the QN of its register, taken
# through a buffer of its own, so that the repair can reach that input. The
# asynchronous clear is the register reset's synchronizer output, whose
# register also has only QN.
set reg_reset_n   [pin_net [register_inst u_clock_reset.reg_reset] QN]
set sync_flop     [register_inst u_clock_reset.u_sync_reg.sync_n]
set sync_n_low    [pin_net $sync_flop QN]

# Each handshake port is driven by an output buffer, whose input net carries
# the port's value in 1.2.
set ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} { error "$port has [llength $drivers] drivers" }
    set out_buffer($port) [lindex $drivers 0]
    set out_input($port) [pin_net $out_buffer($port) A]
}

# The register clock is the output of the register clock gate, and its tree
# ends in leaf nets named after it.
set reg_gate  [$block findInst u_clock_reset.u_gate_reg.u_cell]
if {$reg_gate eq "NULL"} { error "no register clock gate" }
set reg_clock [[$reg_gate findITerm GCLK] getNet]
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_[$reg_clock getName] [$net getName]]} { lappend leaves $net }
}
if {![llength $leaves]} { error "no leaf net of the register clock tree" }

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

set db [ord::get_db]
proc new_inst {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::new_cells $inst
    return $inst
}

set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block port_reset_$name]
    }
    return [dict get $::new_nets $name]
}

set new_cells {}
set flop  [new_inst DFFASRHQNx1_ASAP7_75t_R $open_name]
set tie   [new_inst TIEHIx1_ASAP7_75t_R port_reset_tie]
set clear [new_inst INVx2_ASAP7_75t_R port_reset_clear_inv]
set open  [new_inst INVx2_ASAP7_75t_R port_reset_open_inv]
set next  [new_inst BUFx2_ASAP7_75t_R port_reset_next_buf]

[$tie   findITerm H]      connect [new_net set_n]
[$flop  findITerm SETN]   connect [new_net set_n]
[$clear findITerm A]      connect $sync_n_low
[$clear findITerm Y]      connect [new_net clear_n]
[$flop  findITerm RESETN] connect [new_net clear_n]
[$next  findITerm A]      connect $reg_reset_n
[$next  findITerm Y]      connect [new_net next]
[$flop  findITerm D]      connect [new_net next]
[$flop  findITerm QN]     connect [new_net open_n]
[$open  findITerm A]      connect [new_net open_n]
[$open  findITerm Y]      connect [new_net open]

# Each output buffer takes its port's value through an AND with port_open.
foreach port $ports {
    set name [string map {s_axi_ {}} $port]
    set gate($port) [new_inst AND2x2_ASAP7_75t_R port_reset_gate_$name]
    [$gate($port) findITerm A] connect $out_input($port)
    [$gate($port) findITerm B] connect [new_net open]
    [$gate($port) findITerm Y] connect [new_net $name]
    set buffer_a [$out_buffer($port) findITerm A]
    $buffer_a disconnect
    $buffer_a connect [new_net $name]
}

# A net and a cell of one name break the netlist's readers.
dict for {name net} $new_nets {
    if {[$block findInst [$net getName]] ne "NULL"} { error "net [$net getName] has the name of a cell" }
}

# Every new net must have one driver and a load.
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "net port_reset_$name has $drivers drivers and $loads loads" }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each gate starts beside its output buffer, and the register, its tie and
# the inverter of its output at the centre of the gates. The clear's inverter
# starts beside the synchronizer, so that its output, not the synchronizer's,
# carries the long wire north.
foreach port $ports { set place($gate($port)) [inst_centre $out_buffer($port)] }
set sum_x 0
set sum_y 0
foreach port $ports {
    lassign $place($gate($port)) x y
    incr sum_x $x
    incr sum_y $y
}
set centre [list [expr {$sum_x / [llength $ports]}] [expr {$sum_y / [llength $ports]}]]
foreach inst [list $flop $tie $open $next] { set place($inst) $centre }
set place($clear) [inst_centre $sync_flop]

# Each cell goes to the nearest run of fill that is wide enough, whose fill
# cells it takes over. The finish stage fills the sites that stay free.
source eco/port_reset/fill.tcl
set fill_removed 0
set displacement {}
foreach inst [concat [lmap port $ports { set gate($port) }] [list $flop $tie $open $next $clear]] {
    lassign $place($inst) x y
    lassign [free_sites_for $inst $x $y $fill_cells] removed distance
    incr fill_removed $removed
    lappend displacement [$inst getName] $distance
}

# Every 1.2 cell is locked, so that the legalizer moves only the new ones.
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

# port_open joins the nearest leaf of the register clock tree.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "leaf [$net getName] has no driver"
}

lassign [inst_centre $flop] x y
set best {}
foreach net $leaves {
    lassign [inst_centre [leaf_driver $net]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set leaf $net
    }
}
[$flop findITerm CLK] connect $leaf

global_connect

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net with a new pin loses its wires and is routed again.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach port $ports {
    set net [pin_net $out_buffer($port) A]
    dict set touched [$net getName] $net
}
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
puts $summary [format "%-34s clock leaf %s (driver %.1f um away)" [$flop getName] [$leaf getName] \
    [expr {double($best) / $dbu}]]
close $summary

write_db $edit_dir/csf.odb
