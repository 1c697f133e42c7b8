# ------------------------------------------------------------------------------
# edit.tcl
# Output hold after an input overrun, on the spare cells of the finished 1.4
# derivative layout
# ------------------------------------------------------------------------------

# It runs in the patched copy, whose build folder holds the patched synthesis.
# START_DB is the finished 1.4 database after its leakage stage, START_RECORD
# the register record of the 1.4 synthesis, which names its registers. No
# cell is added, removed, moved or resized: spare cells of the islands are
# connected in place of their ties, and the nets whose pins change are routed
# again. The edit writes the database and DEF with the new connections and
# those nets unrouted, and their list, which route.tcl routes.
source flow/settings.tcl

set edit_dir $build_dir/6_edit
file mkdir $edit_dir

read_design_db $::env(START_DB)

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

# The patched RTL adds the hold register alone, and every register used here
# holds its value inverted on QN, with D taking the next value.
set added {}
dict for {source entry} $new_registers {
    if {![dict exists $old_registers $source]} { lappend added $source }
}
if {$added ne "overrun_hold"} { error "the patched record adds {$added}, not overrun_hold alone" }
lassign [dict get $new_registers overrun_hold] hold_name hold_pin hold_polarity
if {$hold_pin ne "QN" || $hold_polarity ne "inverted"} { error "overrun_hold is not stored inverted on QN" }

proc register_inst {source} {
    if {![dict exists $::old_registers $source]} { error "no register $source in the 1.4 record" }
    lassign [dict get $::old_registers $source] name pin polarity
    if {$pin ne "QN" || $polarity ne "inverted"} { error "$source is not stored inverted on QN" }
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} { error "register $source is not in the 1.4 database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [inst_xy $a] ax ay
    lassign [inst_xy $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set out_valid [register_inst u_crossfade.out_valid]
set sum_valid [register_inst u_crossfade.sum_valid]
set flag      [register_inst overrun_flag]

# ------------------------------------------------------------------------------
# Nets to tap
# ------------------------------------------------------------------------------

# out_valid's D is ~core_reset & sum_valid, a NOR2 of sum_valid's QN and the
# core reset. Its other input is thus a net of the core reset tree in true
# polarity.
set valid_d        [pin_net $out_valid D]
set valid_d_driver [[net_driver $valid_d] getInst]
set sum_valid_n    [pin_net $sum_valid QN]
if {![string match NOR2x* [[$valid_d_driver getMaster] getName]]} {
    error "out_valid's D is driven by [[$valid_d_driver getMaster] getName], not a NOR2"
}
set reset_in {}
foreach iterm [$valid_d_driver getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] ne $sum_valid_n} { lappend reset_in [$iterm getNet] }
}
if {[llength $reset_in] != 1} { error "out_valid's D gate has no single input besides sum_valid" }
set reset_net [lindex $reset_in 0]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Walks up through buffers and inverters to the net that logic drives, and
# returns it with the number of inversions on the way.
proc tree_root {net} {
    set flips 0
    while 1 {
        set driver [[net_driver $net] getInst]
        if {![is_repeater $driver]} { return [list $net $flips] }
        if {[is_inverter $driver]} { incr flips }
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        set net $input
    }
}

# Every net below the root through buffers and inverters, with its polarity
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net flips
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set next [list [$out getNet] [expr {($flips + [is_inverter $inst]) % 2}]]
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

lassign [tree_root $reset_net] reset_root reset_flips
set reset_true {}
foreach entry [tree_nets $reset_root] {
    lassign $entry net flips
    if {$flips % 2 == $reset_flips % 2} { lappend reset_true $net }
}

# The flag's QN is ~overrun_flag.
set flag_n [pin_net $flag QN]

# ------------------------------------------------------------------------------
# Spare cells by query
# ------------------------------------------------------------------------------

# The clock nets of the ungated branch: from the clock port through the
# tree's buffers and inverters, ahead of any clock gate.
set clock_port [$block findBTerm $spare_clock_port]
set ungated {}
foreach entry [tree_nets [$clock_port getNet]] { lappend ungated [lindex $entry 0] }

# A spare is free while every input is on a tie net of its island and its
# output is open.
proc spare_island {inst} {
    if {![regexp "^${::spare_prefix}(\[a-z\]\[0-9\]+)_\[0-9\]+$" [$inst getName] -> island]} { return "" }
    return $island
}

proc is_free_spare {inst} {
    set island [spare_island $inst]
    if {$island eq ""} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            # A spare flop's QN carries its chain; a gate's output is open.
            if {[[$inst getMaster] isSequential]} continue
            if {$net ne "NULL"} { return 0 }
            continue
        }
        if {[[$inst getMaster] isSequential] && ($pin in {CLK SE SI})} continue
        if {$net eq "NULL" || ![string match "${::spare_prefix}${island}_low*" [$net getName]]} { return 0 }
    }
    return 1
}

# The nearest free spare of a master, ranked by a key that the caller gives
proc nearest_spare {master target {island ""} {rank {}}} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match "${master}_ASAP7_75t_*" [[$inst getMaster] getName]]} continue
        if {![is_free_spare $inst]} continue
        if {$island ne "" && [spare_island $inst] ne $island} continue
        set key [list [expr {$rank eq "" ? 0 : [{*}$rank $inst]}] [distance $inst $target]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
            ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
            set best [list $key $inst]
        }
    }
    if {$best eq ""} { error "no free spare $master[expr {$island ne "" ? " in island $island" : ""}]" }
    return [lindex $best 1]
}

# The hold flop must be clocked whenever an overrun can set and whenever the
# core reset is applied, so it sits on the ungated branch. A flop on the
# flag's own leaf ranks first, then the nearest.
proc hold_rank {inst} {
    set clock [pin_net $inst CLK]
    if {[lsearch -exact $::ungated $clock] < 0} { return 2 }
    if {$clock eq [pin_net $::flag CLK]} { return 0 }
    return 1
}

set hold_flop [nearest_spare $spare_flop $flag "" hold_rank]
if {[hold_rank $hold_flop] == 2} { error "no free spare flop on the ungated branch" }
set island    [spare_island $hold_flop]
set next_gate [nearest_spare AOI21x1 $hold_flop $island]
set drive     [nearest_spare BUFx2 $hold_flop $island]
set gate      [nearest_spare AND2x2 $out_valid]

# The core reset net in true polarity that costs the least wire: the whole
# net is routed again, so its present wire counts with the distance from its
# nearest pin to the AOI21.
set best {}
foreach net $reset_true {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    foreach iterm [$net getITerms] {
        set cost [expr {[distance [$iterm getInst] $next_gate] + $length}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
}
set reset_near [lindex $best 1]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# hold_next = ~core_reset & (hold | flag) = AOI21(~hold, ~flag, core_reset),
# the hold flop's QN gives ~hold, which the BUFx2 carries east, and out_valid
# takes AND2(D of 1.4, ~hold).
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

set new_nets [dict create]
proc new_net {name} {
    set full c3_hold_$name
    if {[$::block findNet $full] ne "NULL" || [$::block findInst $full] ne "NULL"} {
        error "the name $full is taken"
    }
    set net [odb::dbNet_create $::block $full]
    dict set ::new_nets $full $net
    touch $net
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

set used [list $hold_flop $next_gate $drive $gate]
set cleared {}
foreach inst $used { $inst setDoNotTouch 0 }
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0; lappend cleared $net }
    }
}

set hold_n     [pin_net $hold_flop QN]
set next_net   [new_net next]
set east_net   [new_net east]
set gated_net  [new_net valid_d]
reconnect $next_gate A1 $hold_n
reconnect $next_gate A2 $flag_n
reconnect $next_gate B  $reset_near
reconnect $next_gate Y  $next_net
reconnect $hold_flop D  $next_net
reconnect $drive     A  $hold_n
reconnect $drive     Y  $east_net
reconnect $gate      A  $valid_d
reconnect $gate      B  $east_net
reconnect $gate      Y  $gated_net
reconnect $out_valid D  $gated_net

# Tie nets keep their mark.
foreach net $cleared { $net setDoNotTouch 1 }

# Every new net has one driver and a load; a tie net that lost all its loads
# would be an open tie, which the edit does not leave.
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "net $name has $drivers drivers and $loads loads" }
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] < 2} { error "net $name keeps [llength [$net getITerms]] pins" }
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The hold register keeps the spare's name in the layout. The equivalence job
# of the project reads its copy of the netlist with the name that synthesis
# gave the register, so that the synthesis hints apply to it.
set channel [open $edit_dir/names.tsv w]
puts $channel "[$hold_flop getName]\t$hold_name"
close $channel

set channel [open $edit_dir/nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

set summary [open $edit_dir/summary.txt w]
puts $summary [format "%-24s %d" "spare cells used" [llength $used]]
puts $summary [format "%-24s %d" "nets added" [dict size $new_nets]]
puts $summary [format "%-24s %d" "nets routed again" [dict size $touched]]
puts $summary ""
puts $summary [format "%-16s %-22s %-8s %8s %8s  %s" role cell island x_um y_um master]
foreach {role inst} [list "hold flop" $hold_flop "hold next" $next_gate "hold drive" $drive "valid gate" $gate] {
    lassign [inst_xy $inst] x y
    puts $summary [format "%-16s %-22s %-8s %8s %8s  %s" $role [$inst getName] [spare_island $inst] \
        [um $x] [um $y] [[$inst getMaster] getName]]
}
puts $summary ""
puts $summary "hold flop clock       [[pin_net $hold_flop CLK] getName] (overrun_flag: [[pin_net $flag CLK] getName])"
puts $summary "core reset tap        [$reset_near getName] ([llength $reset_true] nets of the tree in true polarity)"
puts $summary "overrun_flag          [$flag getName]"
puts $summary "out_valid             [$out_valid getName]"
puts $summary ""
puts $summary "connections"
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        puts $summary [format "  %-26s %s" [$inst getName]/[[$iterm getMTerm] getName] [$net getName]]
    }
}
puts $summary [format "  %-26s %s" [$out_valid getName]/D [[pin_net $out_valid D] getName]]
puts $summary ""
puts $summary "nets routed again"
foreach name [lsort [dict keys $touched]] { puts $summary "  $name" }
close $summary

write_db  $edit_dir/csf.odb
write_def $edit_dir/csf.def
