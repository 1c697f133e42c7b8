# ------------------------------------------------------------------------------
# edit.tcl
# Overrun flag edits on the routed 1.0 database
# ------------------------------------------------------------------------------

# It runs in the patched copy, whose build folder holds the patched synthesis.
# START_BUILD is the 1.0 build folder.
source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

set start_dir $::env(START_BUILD)
set edit_dir  $build_dir/6_edit
file mkdir $edit_dir

read_corner_db $start_dir/6_eco/csf.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# Changes from here on are routed incrementally.
global_route -start_incremental

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Registers by RTL name
# ------------------------------------------------------------------------------

# Synthesis records the instance of each RTL register. The 1.0 record names the
# registers that the new logic reads, and the patched record the new ones.
proc read_register_record {file} {
    set record [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] source fate instance pin polarity
        if {$fate ne "kept"} continue
        if {$pin ne "QN" || $polarity ne "inverted"} {
            error "$file: $source is not stored inverted on QN"
        }
        dict set record $source [string map {\[ \\\[ \] \\\]} $instance]
    }
    close $channel
    return $record
}

set old_registers [read_register_record $start_dir/1_synth/registers.tsv]
set new_registers [read_register_record $build_dir/1_synth/registers.tsv]

proc register_inst {source} {
    if {![dict exists $::old_registers $source]} { error "no register $source in the 1.0 record" }
    set inst [$::block findInst [dict get $::old_registers $source]]
    if {$inst eq "NULL"} { error "register $source is not in the 1.0 database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# Inverted register output, by RTL name
proc inverted {source} { pin_net [register_inst $source] QN }

# ------------------------------------------------------------------------------
# Signals that the new logic reads
# ------------------------------------------------------------------------------

# The D input of sample_valid is the sample taken in this cycle: in_valid with
# the core out of reset.
set sample_flop [register_inst sample_valid]
set signal(taken)       [pin_net $sample_flop D]
set signal(sample_n)    [inverted sample_valid]
set signal(request_n)   [inverted u_clock_reset.core_request]
set signal(edges0_n)    [inverted {u_clock_reset.restart_edges[0]}]
set signal(edges1_n)    [inverted {u_clock_reset.restart_edges[1]}]
set signal(toggle_n)    [inverted u_clock_reset.reg_toggle]
set signal(reg_reset_n) [inverted u_clock_reset.reg_reset]
foreach bit {0 1} { set signal(read_state${bit}_n) [inverted "u_regs.read_state\[$bit\]"] }
foreach bit {0 1 2} { set signal(write_state${bit}_n) [inverted "u_regs.write_state\[$bit\]"] }
for {set bit 0} {$bit < 13} {incr bit} {
    set signal(read_address${bit}_n)  [inverted "u_regs.read_address\[$bit\]"]
    set signal(write_address${bit}_n) [inverted "u_regs.write_address\[$bit\]"]
}
set signal(strobe2_n)   [inverted {u_regs.write_strobe[2]}]
set signal(data17_n)    [inverted {u_regs.write_data[17]}]

# The read data flop of bit 17 gets its D input through the new OR gate.
set read_flop [register_inst {u_regs.s_axi_rdata[17]}]
set signal(read_data17_next) [pin_net $read_flop D]

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

set flop_master SDFHx1_ASAP7_75t_R
set new_flops {}
foreach {key source} {history0 {taken_history[0]} history1 {taken_history[1]} flag overrun_flag} {
    if {![dict exists $new_registers $source]} { error "no register $source in the patched record" }
    set name [dict get $new_registers $source]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] $name]
    set flop($key) $inst
    lappend new_flops $inst
}

# ------------------------------------------------------------------------------
# New gates
# ------------------------------------------------------------------------------

# Each entry is a cell, its master and its pins. A signal of the table above
# is named by its key, and a new net by its name.
set gates {
    history0_in  INVx1   {A sample_n                      Y history0_d}
    history1_in  INVx1   {A history0_n                    Y history1_d}
    recent_any   NAND3x1 {A sample_n B history0_n C history1_n Y recent}
    set_term     AND2x2  {A taken B recent                Y overrun_set}
    edges_any    NAND2x1 {A edges0_n B edges1_n            Y restart_done_any}
    core_run     AND2x2  {A request_n B restart_done_any   Y core_running}

    clear_a      AND5x1  {A write_state0_n B write_state2_n C write_address0_n
                          D write_address1_n E write_address2_n Y clear_a}
    clear_b      AND5x1  {A write_address4_n B write_address5_n C write_address6_n
                          D write_address7_n E write_address8_n Y clear_b}
    clear_c      AND4x1  {A write_address9_n B write_address10_n C write_address11_n
                          D write_address12_n Y clear_c}
    clear_low    OR5x1   {A write_state1_n B write_address3_n C strobe2_n
                          D data17_n E toggle_n Y clear_low}
    clear_high_n NAND3x1 {A clear_a B clear_b C clear_c   Y clear_high_n}
    clear_term   NOR2x1  {A clear_high_n B clear_low       Y overrun_clear}

    flag_keep    NOR2x1  {A flag_n B overrun_clear         Y flag_kept}
    flag_in      OA21x2  {A1 overrun_set A2 flag_kept B core_running Y flag_d}

    read_a       AND5x1  {A read_state1_n B core_running C reg_reset_n
                          D read_address0_n E read_address1_n Y read_a}
    read_b       AND5x1  {A read_address2_n B read_address4_n C read_address5_n
                          D read_address6_n E read_address7_n Y read_b}
    read_c       AND5x1  {A read_address8_n B read_address9_n C read_address10_n
                          D read_address11_n E read_address12_n Y read_c}
    read_low     NOR3x1  {A read_state0_n B read_address3_n C flag_n Y read_low}
    read_term    AND4x1  {A read_a B read_b C read_c D read_low Y read_flag}
    read_merge   OR2x2   {A read_data17_next B read_flag   Y read_data17_d}
}

# The new flops' outputs and inputs are nets of the table too.
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block overrun_$name]
    }
    return [dict get $::new_nets $name]
}

foreach {key pin net} {history0 QN history0_n history1 QN history1_n flag QN flag_n
                       history0 D history0_d history1 D history1_d flag D flag_d} {
    [$flop($key) findITerm $pin] connect [new_net $net]
}

set new_gates {}
foreach {key cell pins} $gates {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "no master $cell" }
    set inst [odb::dbInst_create $block $master overrun_gate_$key]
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

# The read data flop now takes the merged value.
set read_d [$read_flop findITerm D]
$read_d disconnect
$read_d connect [new_net read_data17_d]

# Every new net must have one driver and a load.
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "net overrun_$name has $drivers drivers and $loads loads" }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the cells that it serves: the driver of
# each input and the loads of its output. A few rounds of averaging place the
# cells that connect only to other new cells.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_cells [concat $new_flops $new_gates]
foreach inst $new_cells { set place($inst) [inst_centre $sample_flop] }

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$other isOutputSignal] == $output} continue
                if {[info exists place($cell)]} {
                    lassign $place($cell) x y
                } else {
                    lassign [inst_centre $cell] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { set place($inst) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] }
    }
}

foreach inst $new_cells {
    lassign $place($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every 1.0 cell is locked, so that the legalizer moves only the new ones.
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

# Each new flop joins the nearest leaf of the ungated clk_core tree, whose
# buffers run in every cycle whatever the gates do.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_core [$net getName]]} { lappend leaves $net }
}
if {![llength $leaves]} { error "no leaf net of the clk_core tree" }

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "leaf [$net getName] has no driver"
}

foreach key {history0 history1 flag} {
    lassign [inst_centre $flop($key)] x y
    set best {}
    foreach net $leaves {
        lassign [inst_centre [leaf_driver $net]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf($key) $net
        }
    }
    [$flop($key) findITerm CLK] connect $leaf($key)
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flop goes into a chain of its own, between the two flops of that
# chain nearest to it, and takes over that flop's scan input net and scan enable.
# The chains are stitched by placement, so a new flop placed beside its logic
# joins the chains that pass there.
set chain_file $start_dir/3_scan_stitch/scan_chains.tsv
set channel [open $chain_file]
gets $channel header
set chain_rows {}
while {[gets $channel line] >= 0} { lappend chain_rows [split $line "\t"] }
close $channel

set chains {}
foreach row $chain_rows {
    if {[lsearch -exact $chains [lindex $row 0]] < 0} { lappend chains [lindex $row 0] }
}

# A new flop loads the scan output of the flop ahead of it, so a link is
# taken only where that output has setup slack to spare in 1.0.
read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $start_dir/7_finish/csf.spef }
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

proc nearest_link {inst chain} {
    lassign [inst_centre $inst] x y
    set best {}
    foreach row $::chain_rows {
        lassign $row number position name
        if {$number != $chain || $position == 0} continue
        set previous $::chain_flop($chain,[expr {$position - 1}])
        lassign [inst_centre $previous] px py
        if {abs($px - $x) + abs($py - $y) > 20 * $::dbu} continue
        if {[output_slack $previous] < $::scan_slack_min} continue
        set flop [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
        lassign [inst_centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y) + abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $position $flop] }
    }
    return $best
}

foreach key {history0 history1 flag} {
    foreach chain $chains { set nearest($key,$chain) [nearest_link $flop($key) $chain] }
}

# The three flops take three chains in the order that gives the shortest
# total distance.
set best_total {}
foreach first $chains {
    foreach second $chains {
        if {$second == $first} continue
        foreach third $chains {
            if {$third == $first || $third == $second} continue
            set total 0
            set links {}
            set usable 1
            foreach key {history0 history1 flag} chain [list $first $second $third] {
                if {$nearest($key,$chain) eq ""} { set usable 0 }
            }
            if {!$usable} continue
            foreach key {history0 history1 flag} chain [list $first $second $third] {
                set total [expr {$total + [lindex $nearest($key,$chain) 0]}]
                lappend links $key $chain $nearest($key,$chain)
            }
            if {$best_total eq "" || $total < $best_total} {
                set best_total $total
                set best_links $links
            }
        }
    }
}

if {$best_total eq ""} { error "no three chains pass near the new flops" }

set insertions {}
foreach {key chain link} $best_links {
    lassign $link distance position next
    set scan_in [pin_net $next SI]
    [$flop($key) findITerm SE] connect [pin_net $next SE]
    [$next findITerm SI] disconnect
    [$flop($key) findITerm SI] connect $scan_in
    [$next findITerm SI] connect [new_net ${key}_n]
    lappend insertions [list $chain $position [$flop($key) getName] [$next getName] $distance]
}

# The chain table of the ECO puts each new flop at its position.
set channel [open $edit_dir/scan_chains.tsv w]
puts $channel $header
set inserted [dict create]
foreach entry $insertions {
    lassign $entry chain position name
    dict set inserted $chain [list $position [string map {\\\[ \[ \\\] \]} $name]]
}
foreach row $chain_rows {
    lassign $row chain position name
    if {[dict exists $inserted $chain]} {
        lassign [dict get $inserted $chain] at new_name
        if {$position == $at} { puts $channel "$chain\t$position\t$new_name" }
        if {$position >= $at} { incr position }
    }
    puts $channel "$chain\t$position\t$name"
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
foreach entry $insertions {
    set next [$block findInst [lindex $entry 3]]
    set net [pin_net $next SI]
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
puts $summary ""
puts $summary [format "%-34s %-20s %9s %9s" cell master x_um y_um]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $summary [format "%-34s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $summary ""
foreach key {history0 history1 flag} {
    puts $summary [format "%-34s clock leaf %s" [$flop($key) getName] [$leaf($key) getName]]
}
puts $summary ""
foreach entry $insertions {
    lassign $entry chain position name next distance
    puts $summary [format "chain %d position %4d  %-34s ahead of %s (%.1f um to both)" $chain $position $name $next \
        [expr {double($distance) / $dbu}]]
}
close $summary

write_db $edit_dir/csf.odb
