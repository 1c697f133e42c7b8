# ------------------------------------------------------------------------------
# check_placed.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set tolerance 0.01
set failed 0

proc um {value} { expr {$value / double($::dbu)} }

proc verdict {name misses detail} {
    if {[llength $misses]} {
        puts "FAIL $name: [lindex $misses 0][expr {[llength $misses] > 1 ? " (and [expr {[llength $misses] - 1}] more)" : ""}]"
        incr ::failed
    } else {
        puts "PASS $name: $detail"
    }
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
          [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]}
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set width       [um [$core dx]]
set height      [um [$core dy]]
set placed_util [expr {($cell_area + $macro_area) / ($width * $height)}]

set misses {}
if {$core_width ne "" && $core_height ne ""} {
    if {abs($width - $core_width) > $tolerance || abs($height - $core_height) > $tolerance} {
        lappend misses "core is $width x $height um, frozen at $core_width x $core_height"
    }
    set start "frozen outline"
} else {
    set outline_file $build_dir/2_floorplan/outline.txt
    if {![file exists $outline_file]} {
        lappend misses "no $outline_file"
    } else {
        set channel [open $outline_file]
        set start_util [lindex [regexp -inline -line {^utilization\s+(\S+)} [read $channel]] 1]
        close $channel
        if {abs($start_util - $core_utilization) > 0.01} {
            lappend misses "outline starts at [format %.3f $start_util], not $core_utilization"
        }
        set start "start [format %.3f $start_util]"
    }
}
if {$placed_util < $core_utilization - 0.01 || $placed_util > $placed_util_max} {
    lappend misses "placed utilization [format %.3f $placed_util] outside $core_utilization to $placed_util_max"
}
verdict utilization $misses "$start, placed [format %.3f $placed_util] of [format %.1f $width] x [format %.1f $height] um"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

array set pin_side {R0 west MX west MY east R180 east}

proc side {inst} {
    set orient [$inst getOrient]
    expr {[info exists ::pin_side($orient)] ? $::pin_side($orient) : "none"}
}
set misses {}
set columns 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {![info exists pin_side($orient)]} {
        lappend misses "[$inst getName] is turned to $orient"
    }
    if {![regexp $macro_pattern [$inst getName] -> path column kind]} {
        lappend misses "[$inst getName] is no macro of the clusters"
        continue
    }
    set macro($path,$column,$kind) $inst
    set columns [expr {max($columns, $column + 1)}]
}
verdict orientation $misses "every macro is N, S, FN or FS"

set misses {}
for {set column 0} {$column < $columns} {incr column} {
    foreach path {0 1} {
        set label "path $path column $column"
        if {![info exists macro($path,$column,coef)] || ![info exists macro($path,$column,front)] ||
            ![info exists macro($path,$column,mirror)]} {
            lappend misses "$label lacks a macro"
            continue
        }
        set coef   [$macro($path,$column,coef) getBBox]
        set front  [$macro($path,$column,front) getBBox]
        set mirror [$macro($path,$column,mirror) getBBox]
        if {$path == 0} {
            set flush [expr {[$coef yMax] == [$core yMax] && [$front yMax] == [$core yMax] &&
                             [$mirror yMax] == [$front yMin]}]
        } else {
            set flush [expr {[$coef yMin] == [$core yMin] && [$front yMin] == [$core yMin] &&
                             [$mirror yMin] == [$front yMax]}]
        }
        if {!$flush} { lappend misses "$label is not flush with its edge as one stack" }
        if {[$front xMin] != [$mirror xMin]} { lappend misses "$label history macros are not stacked" }

        set coef_side   [side $macro($path,$column,coef)]
        set stack_side  [side $macro($path,$column,front)]
        set mirror_side [side $macro($path,$column,mirror)]
        if {[$front xMax] <= [$coef xMin]} {
            set channel [um [expr {[$coef xMin] - [$front xMax]}]]
            set facing  [expr {$stack_side eq "east" && $mirror_side eq "east" && $coef_side eq "west"}]
        } else {
            set channel [um [expr {[$front xMin] - [$coef xMax]}]]
            set facing  [expr {$stack_side eq "west" && $mirror_side eq "west" && $coef_side eq "east"}]
        }
        if {$channel < $narrow_channel} { lappend misses "$label channel is [format %.2f $channel] um" }
        if {!$facing} { lappend misses "$label pins do not face its channel" }
        lappend edge_x($path) [expr {min([$coef xMin], [$front xMin])}]
    }
}
foreach path {0 1} {
    if {[info exists edge_x($path)] && $edge_x($path) ne [lsort -integer $edge_x($path)]} {
        lappend misses "path $path clusters are not in column order from west to east"
    }
}
verdict clusters $misses "$columns columns, flush, channels of $narrow_channel um or more, pins facing in"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set misses {}
set blockages [$block getBlockages]
foreach blockage $blockages {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlaps $box [$inst getBBox]]} {
            lappend misses "[$inst getName] stands in the keep-out at [um [$box xMin]] [um [$box yMin]]"
        }
    }
}

proc covered {x1 y1 x2 y2} {
    foreach blockage $::blockages {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            return 1
        }
    }
    return 0
}

set south_gaps {}
foreach path {0 1} {
    set row {}
    set row_height 0
    foreach key [array names macro $path,*] {
        lappend row [$macro($key) getBBox]
        set row_height [expr {max($row_height, [[lindex $row end] getDY])}]
    }
    set row [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $row]
    set previous [$core xMin]
    foreach box [concat $row [list {}]] {
        set next [expr {$box eq "" ? [$core xMax] : [$box xMin]}]
        set width [um [expr {$next - $previous}]]
        if {$width > $tolerance && $width < $narrow_channel} {
            if {$path == 0} {
                set y1 [expr {[$core yMax] - $row_height}]
                set y2 [$core yMax]
            } else {
                set y1 [$core yMin]
                set y2 [expr {[$core yMin] + $row_height}]
            }
            if {$box ne "" && [lsearch $row $box] > 0} {
                set y1 [expr {max($y1, [$box yMin])}]
                set y2 [expr {min($y2, [$box yMax])}]
            }
            if {![covered $previous $y1 $next $y2]} {
                lappend misses "open channel of [format %.2f $width] um at x [um $previous] in path $path row"
            }
            if {$path == 1} { lappend south_gaps [list $previous $next] }
        }
        if {$box ne ""} { set previous [expr {max($previous, [$box xMax])}] }
    }
}
set clock_x [expr {([[lindex [[$block findBTerm clk_core] getBBox] 0] xMin] +
                    [[lindex [[$block findBTerm clk_core] getBBox] 0] xMax]) / 2}]
# With an odd column count the clock enters through the channel of the
# middle south cluster, which holds cells and is not blocked.
if {$columns % 2 == 0} {
    set entry "the south gap"
} else {
    set middle [expr {$columns / 2}]
    set coef   [$macro(1,$middle,coef) getBBox]
    set front  [$macro(1,$middle,front) getBBox]
    set south_gaps [list [list [expr {min([$coef xMax], [$front xMax])}] [expr {max([$coef xMin], [$front xMin])}]]]
    set entry "the middle south channel"
}
set in_gap 0
foreach gap $south_gaps {
    if {$clock_x >= [lindex $gap 0] && $clock_x <= [lindex $gap 1]} { set in_gap 1 }
}
if {!$in_gap} { lappend misses "clk_core at x [um $clock_x] is not over $entry" }
verdict keep-outs $misses "[llength $blockages] keep-outs empty, narrow channels closed, clk_core over $entry"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set misses {}
set placed 0
foreach {side patterns} [list west $west_pins east $east_pins north $north_pins south $south_pins] {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        set box [lindex [$bterm getBBox] 0]
        switch $side {
            west  { set ok [expr {[$box xMin] == [$die xMin]}] }
            east  { set ok [expr {[$box xMax] == [$die xMax]}] }
            north { set ok [expr {[$box yMax] == [$die yMax]}] }
            south { set ok [expr {[$box yMin] == [$die yMin]}] }
        }
        if {!$ok} { lappend misses "$name is not on the $side edge" }
        incr placed
    }
}
set signal_ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] { $bterm getSigType }] POWER]]
set signal_ports [expr {$signal_ports - [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getSigType }] GROUND]]}]
if {$placed != $signal_ports} {
    lappend misses "[expr {$signal_ports - $placed}] ports have no side"
}
verdict pins $misses "$placed ports on their edges"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follows a net through buffers and inverters to the pins and ports it feeds.
proc reached {net} {
    set pins {}
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lassign [reached $out] more_pins more_ports
                set pins  [concat $pins $more_pins]
                set ports [concat $ports $more_ports]
            }
        } else {
            lappend pins $iterm
        }
    }
    list $pins $ports
}

set misses {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend misses "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
        lassign [reached $net] pins ports
        set next [lsearch -all -inline -glob [lmap pin $pins { expr {[[$pin getMTerm] getName] eq "SI" ? $pin : ""} }] ?*]
        if {"scan_out\[$chain\]" in $ports} {
            if {[llength $next]} { lappend misses "chain $chain reaches scan_out\[$chain\] and a scan input at once" }
            break
        }
        if {[llength $next] != 1} {
            lappend misses "chain $chain breaks after $length flops"
            break
        }
        set flop [[lindex $next 0] getInst]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend misses "chain $chain runs into [$flop getName] a second time"
            break
        }
        dict set on_chain [$flop getName] $chain
        set last [$flop getName]
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { lappend misses "chain $chain ends open at $last"; break }
    }
    lappend lengths $length
    if {$last ne "" && [regexp $chain_end_pattern $last]} {
        lappend misses "chain $chain ends on $last"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $sync_pattern [$inst getName]]} continue
    if {[regexp {^(DFF|SDF)} $master] && ![dict exists $on_chain [$inst getName]]} {
        lappend misses "[$inst getName] ($master) is on no chain"
    }
}
if {[llength $lengths] == $scan_chains &&
    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend misses "chain lengths $lengths differ by more than one"
}
verdict scan $misses "[llength $lengths] chains of [join [lsort -unique $lengths] { or }] flops, [dict size $on_chain] flops in all"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# With the derivative's setting on, the layout is held to the spare-cell plan
# of the derivative's README: the planned islands, each with the planned mix,
# every spare fixed, every input on a tie cell of its island within the tie
# fanout, every output open, the spare flops on the ungated clock or behind a
# root gate and in the chains, and every control flop within reach of an island. The planned
# island count is counted here from the macro rows, apart from the flow's
# query.
if {$spare_cells} {
    set misses {}
    set planned_islands [expr {[lindex $spare_west 0] * [lindex $spare_west 1] +
                               [lindex $spare_east 0] * [lindex $spare_east 1] + $columns + 1}]
    foreach path {0 1} {
        set row {}
        foreach key [array names macro $path,*] { lappend row [list [$macro($key) getBBox]] }
        set row [lsort -command {apply {{a b} { expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]} }}} $row]
        for {set i 1} {$i < [llength $row]} {incr i} {
            set gap [um [expr {[[lindex $row $i 0] xMin] - [[lindex $row [expr {$i - 1}] 0] xMax]}]]
            if {$gap >= $narrow_channel} { incr planned_islands $spare_channel }
        }
    }
    set planned_mix {}
    dict for {cell count} $spare_mix {
        for {set i 0} {$i < $count} {incr i} { lappend planned_mix ${cell}_ASAP7_75t_$spare_vt }
    }
    for {set i 0} {$i < $spare_flops} {incr i} { lappend planned_mix ${spare_flop}_ASAP7_75t_$spare_vt }
    set planned_mix [lsort $planned_mix]

    # Spares by island
    set by_island [dict create]
    set by_master [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $spare_prefix* $name]} continue
        if {![regexp "^${spare_prefix}(\[a-z\]\[0-9\]+)_(tie)?\[0-9\]+\$" $name -> island tie]} {
            lappend misses "$name is a spare of no island"
            continue
        }
        dict lappend by_island $island $inst
        dict incr by_master [[$inst getMaster] getName]
        if {![$inst isFixed]} { lappend misses "$name is not fixed" }
    }
    if {[dict size $by_island] != $planned_islands} {
        lappend misses "[dict size $by_island] islands, the plan has $planned_islands"
    }

    set reach_islands {}
    set spare_flop_count 0
    set spare_clocks [dict create]
    dict for {island insts} $by_island {
        set cells {}
        set ties {}
        set tie_nets {}
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[string match ${spare_tie}_* [[$inst getMaster] getName]]} {
                lappend ties $inst
                set net NULL
                foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
                if {$net eq "NULL"} { lappend misses "[$inst getName] drives nothing"; continue }
                lappend tie_nets [$net getName]
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads > $spare_tie_fanout} { lappend misses "[$inst getName] drives $loads pins, over $spare_tie_fanout" }
            } else {
                lappend cells $inst
            }
        }
        set masters [lsort [lmap inst $cells { [$inst getMaster] getName }]]
        if {$masters ne $planned_mix} { lappend misses "island $island holds [llength $masters] cells not of the planned mix" }
        set inputs 0
        foreach inst $cells {
            set name [$inst getName]
            set flop [[$inst getMaster] isSequential]
            if {$flop} { incr spare_flop_count }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    # A gate's output is open. A flop's output is open or
                    # feeds the next scan input only, which the scan check
                    # follows.
                    if {$net eq "NULL"} continue
                    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                    if {!$flop && $others > 0} { lappend misses "$name/$pin drives $others pins" }
                    if {$flop && ![dict exists $on_chain $name] && $others > 0} { lappend misses "$name/$pin drives logic" }
                    continue
                }
                # A spare flop's clock is the ungated clock net or the output
                # of a root gate, never a leaf that a function enable gates.
                if {$flop && $pin eq "CLK"} {
                    set source ""
                    if {$net ne "NULL"} {
                        foreach bterm [$net getBTerms] {
                            if {[$bterm getName] eq $spare_clock_port} { set source ungated }
                        }
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal] && [string match $spare_clock_roots [[$other getInst] getName]]} {
                                set source [[$other getInst] getName]
                            }
                        }
                    }
                    if {$source eq ""} {
                        lappend misses "$name/CLK is neither on the ungated clock nor behind a root gate"
                    } else {
                        dict incr spare_clocks $source
                    }
                    continue
                }
                if {$flop && $pin in {SE SI}} {
                    if {$net eq "NULL"} { lappend misses "$name/$pin is open" }
                    continue
                }
                incr inputs
                if {$net eq "NULL" || [$net getName] ni $tie_nets} {
                    lappend misses "$name/$pin is not tied in island $island"
                }
            }
        }
        set needed [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        if {[llength $ties] != $needed} {
            lappend misses "island $island has [llength $ties] tie cells for $inputs inputs, the plan $needed"
        }
        lappend reach_islands [list $island [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    }
    if {$spare_flop_count} {
        set chained 0
        dict for {island insts} $by_island {
            foreach inst $insts { if {[dict exists $on_chain [$inst getName]]} { incr chained } }
        }
        if {$chained != $spare_flop_count} {
            lappend misses "[expr {$spare_flop_count - $chained}] of $spare_flop_count spare flops are on no chain"
        }
    }

    # Reach: the Manhattan distance from each control flop's centre to the
    # centre of its nearest island.
    set reach 0.0
    set reach_text "no control flop"
    set control 0
    if {[llength $reach_islands]} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![[$inst getMaster] isSequential] || [string match $spare_prefix* $name]} continue
            if {![regexp $control_flops $name]} continue
            incr control
            set box [$inst getBBox]
            set fx [expr {([$box xMin] + [$box xMax]) / 2}]
            set fy [expr {([$box yMin] + [$box yMax]) / 2}]
            set best ""
            foreach entry $reach_islands {
                lassign $entry island ix iy
                set distance [um [expr {abs($fx - $ix) + abs($fy - $iy)}]]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $island] }
            }
            if {[lindex $best 0] > $reach} {
                set reach [lindex $best 0]
                set reach_text "$name to [lindex $best 1]"
            }
        }
    }
    if {$control == 0} { lappend misses "no control flop matches the plan's pattern" }
    if {$reach > $spare_reach_max} {
        lappend misses "[format %.1f $reach] um from $reach_text, over $spare_reach_max um"
    }
    set counts [join [lmap master [lsort [dict keys $by_master]] {
        format "%s %d" [regsub {_ASAP7_75t_.*} $master {}] [dict get $by_master $master] }] ", "]
    set clocks [join [lmap source [lsort [dict keys $spare_clocks]] {
        format "%s %d" [regsub -all {^u_clock_reset\.u_gate_|\.u_cell$} $source {}] [dict get $spare_clocks $source] }] ", "]
    verdict spares $misses "[dict size $by_island] islands, [llength [concat {*}[dict values $by_island]]] cells ($counts), $spare_flop_count flops on chains (clocks: $clocks), $control control flops within [format %.1f $reach] um ($reach_text)"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set misses {}
set tech [ord::get_db_tech]
set limits [open signoff/csf.limits.toml]
regexp -line {^top_layer\s*=\s*"(\S+)"} [read $limits] -> top_layer
close $limits
lassign [split $signal_layers -] low high
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$low ne "M2" || [[$tech findLayer $high] getRoutingLevel] != $top_level} {
    lappend misses "signal layers are $signal_layers, not M2-$top_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend misses "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
# A routed layout, such as that of an ECO, has wires to read too.
set wire_starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                     $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni $wire_starts} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend misses "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}
verdict layers $misses "signals on $signal_layers, pins at or below $top_layer"

exit [expr {$failed ? 1 : 0}]
