# ------------------------------------------------------------------------------
# swap.tcl
# One round of threshold-voltage swaps at the slow corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
source eco/leakage/common.tcl
source eco/leakage/settings.tcl

set round     $::env(LEAKAGE_ROUND)
set input_db  $::env(LEAKAGE_INPUT)
set stage_dir $::env(LEAKAGE_DIR)
set swap_file $stage_dir/swaps.tsv

read_corner_session $input_db slow func $::env(LEAKAGE_SPEF)
set block    [ord::get_db_block]
set cells    [read_cell_table $::env(LEAKAGE_CELLS)]
set variants [read_variant_table $::env(LEAKAGE_VARIANTS)]
set swaps    [read_swaps $swap_file]
set rejected [read_rejected $stage_dir/rejected.txt]
set start    [read_mode_slacks $::env(LEAKAGE_START_SLACKS)]

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# A cell is a candidate if its class may be swapped, it has a slower flavour
# of equal geometry, and it has setup slack above the margin. Each round
# spends at most the round's share of the slack above the margin. The cost of
# a swap is the cell's delay on its latest arc, scaled by the ratio of the
# flavours' mean delays. The farthest flavour that fits is taken.
set rank   {SL 0 L 1 R 2}
set chosen {}
set classes [expr {$round eq "settle" ? {} : [cell_classes]}]
dict for {db_name class} $classes {
    if {$class ni $swap_classes} continue
    set inst   [$block findInst $db_name]
    set name   [timing_name $db_name]
    set master [[$inst getMaster] getName]
    set vt     [vt_of $master]
    regexp {^(.*)_ASAP7_75t_} $master -> base
    if {$vt eq "R" || ![dict exists $variants $base] || ![dict exists $cells $master]} continue
    if {[dict exists $rejected $name]} continue
    if {[regexp $never_swap $master]} continue
    set setup [lindex [cell_slacks $inst] 0]
    if {$setup eq "inf" || $setup < $setup_margin_ps} continue
    set budget [expr {($setup - $setup_margin_ps) * $round_share}]
    lassign [dict get $cells $master] leakage delay
    foreach target {R L} {
        if {[dict get $rank $target] <= [dict get $rank $vt]} continue
        set target_master [flavour_of $master $target]
        lassign [dict get $cells $target_master] target_leakage target_delay
        set cost [expr {max([cell_delay $inst] * ($target_delay / $delay - 1.0), 0.1)}]
        if {$cost > $budget} continue
        lappend chosen [list $name $master $target_master [expr {($leakage - $target_leakage) / $cost}]]
        break
    }
}

set round_start [endpoint_slacks max slow]
if {$round eq "settle"} { set round_start [dict get $start setup_slow] }
set chosen [lsort -real -decreasing -index 3 $chosen]
# A settling round makes no new swap. It checks setup again after the hold
# checks have taken swaps back, and every swap kept so far may be taken back,
# smallest saving first.
set ratio [dict create]
if {$round eq "settle"} {
    dict for {name entry} $swaps {
        lassign $entry was now
        dict set ratio $name [expr {[lindex [dict get $cells $was] 0] - [lindex [dict get $cells $now] 0]}]
    }
}
# A cell swapped in an earlier round keeps its start master in the table, and
# its entry before this round is kept for a take-back.
set earlier [dict create]
foreach entry $chosen {
    lassign $entry name master target_master gain
    set start_master $master
    if {[dict exists $swaps $name]} {
        dict set earlier $name [dict get $swaps $name]
        set start_master [lindex [dict get $swaps $name] 0]
    }
    replace_cell [get_cells $name] [get_lib_cells */$target_master]
    dict set swaps $name [list $start_master $target_master $round]
    dict set ratio $name $gain
}
puts "round $round: [llength $chosen] cells swapped"

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# An endpoint must keep the margin, or its slack before the round where that
# was lower.
# Paths that start or end at an SRAM keep the larger SRAM margin. A missing
# endpoint gets back the swaps of this round on its worst path, lowest gain
# first, until it meets its bound. An SLVT cell taken to RVT first steps back
# to LVT, which keeps most of its saving. Then come those in the path's fan-in cone,
# nearest first, since a slower driver of another input slows a path cell's
# output slew, with the registers on the capture clock's leaf net, whose clock
# pins load that leaf.
proc setup_bound {pin start_slack} {
    global setup_margin_ps sram_margin_ps
    set margin $setup_margin_ps
    set path_end [lindex [find_timing_paths -to [endpoint_of $pin] -path_delay max -group_path_count 1] 0]
    foreach point_pin [list [$path_end pin] [get_property [lindex [get_property $path_end points] 0] pin]] {
        set inst [instance_of $point_pin]
        if {$inst ne "" && [get_property $inst ref_name] in {fakeram7_256x32 fakeregfile_32x46}} {
            set margin $sram_margin_ps
        }
    }
    expr {min($margin, $start_slack)}
}

set reverted 0
set stepped 0
dict for {pin slack} [endpoint_slacks max slow] {
    if {$slack >= $sram_margin_ps} continue
    set bound [setup_bound $pin [dict get $start setup_slow $pin]]
    set bound [expr {min($bound, [dict get $round_start $pin])}]
    while {[get_property [endpoint_of $pin] slack_max] < $bound - $slack_tolerance_ps} {
        lassign [path_cells $pin max $cone_depth] on_path cone
        foreach name $on_path { dict set cone $name 0 }
        foreach name [clock_siblings $pin] {
            if {![dict exists $cone $name]} { dict set cone $name 1 }
        }
        set mine [lsort -integer -index 1 [lsort -real -index 2 [lmap {name depth} $cone {
            if {![dict exists $ratio $name]} continue
            list $name $depth [dict get $ratio $name]
        }]]]
        if {![llength $mine]} {
            if {$round ne "settle" && [get_property [endpoint_of $pin] slack_max] >= $bound - $far_change_ps} break
            error "$pin misses its setup bound of $bound ps with no swap of round $round on or beside its path"
        }
        set name [lindex $mine 0 0]
        lassign [dict get $swaps $name] was now
        set prior $was
        if {[dict exists $earlier $name]} { set prior [lindex [dict get $earlier $name] 1] }
        if {[vt_of $prior] eq "SL" && [vt_of $now] eq "R"} {
            set middle [flavour_of $was L]
            replace_cell [get_cells $name] [get_lib_cells */$middle]
            dict set swaps $name [list $was $middle $round]
            incr stepped
        } elseif {[dict exists $earlier $name]} {
            replace_cell [get_cells $name] [get_lib_cells */$prior]
            dict set swaps $name [dict get $earlier $name]
            dict unset ratio $name
            incr reverted
        } else {
            revert_swap $name 0
            dict unset ratio $name
            incr reverted
        }
    }
}
puts "round $round: $reverted swaps reverted and $stepped stepped back to LVT for setup"

# ------------------------------------------------------------------------------
# Hold at the slow corner
# ------------------------------------------------------------------------------

source eco/leakage/hold_repair.tcl
set hold_reverted [repair_hold hold_slow [dict get $start hold_slow]]
puts "round $round: $hold_reverted swaps reverted for hold"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

set kept [expr {[llength $chosen] - $reverted - $hold_reverted}]
set channel [open $stage_dir/rounds.txt a]
puts $channel [format "round %-6s swapped %5d  setup reverted %4d  stepped %4d  hold reverted %4d  kept %5d" \
    $round [llength $chosen] $reverted $stepped $hold_reverted $kept]
close $channel
write_swaps $swap_file $swaps
write_rejected $stage_dir/rejected.txt $rejected
write_db $stage_dir/csf.odb
if {$kept < $least_round_swaps} {
    set channel [open $stage_dir/converged w]
    puts $channel "round $round kept $kept swaps"
    close $channel
}
