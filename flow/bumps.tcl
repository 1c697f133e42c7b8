# ------------------------------------------------------------------------------
# bumps.tcl
# Supply feed points under the bump pads
# ------------------------------------------------------------------------------

# The block is fed through bumps over its area, and the drop analysis takes
# the current in at the M9 straps under each pad. Bumps of both rails stand on
# one lattice of half the bump pitch, centred on the die, VDD where both
# lattice indices are even and VSS where both are odd, so that each rail has
# a bump every 50 um in both directions. Each strap that crosses a pad gets a
# feed point every few micrometres along the pad.

source flow/settings.tcl

read_db $build_dir/7_finish/csf.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

foreach rail {VDD VSS} {
    set straps($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $feed_layer} continue
            lappend straps($rail) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {![llength $straps($rail)]} { error "no $feed_layer straps on $rail" }
}

# ------------------------------------------------------------------------------
# Bumps and feed points
# ------------------------------------------------------------------------------

set step      [expr {$bump_pitch / 2.0}]
set half_pad  [expr {$bump_pad / 2.0}]
set centre_x  [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set centre_y  [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]
set reach_x   [expr {int(floor(([um [$die xMax]] - $centre_x) / $step))}]

# A study of the chip's bump placement moves the lattice north by
# BUMP_SHIFT_UM and writes its feed points to POWER_FEED_OUT.
if {[info exists ::env(BUMP_SHIFT_UM)]} {
    set centre_y [expr {$centre_y + $::env(BUMP_SHIFT_UM)}]
    set power_feed_file $::env(POWER_FEED_OUT)
}
set low_y     [expr {int(ceil(([um [$die yMin]] - $centre_y) / $step))}]
set high_y    [expr {int(floor(([um [$die yMax]] - $centre_y) / $step))}]

foreach rail {VDD VSS} {
    set bumps($rail)  0
    set points($rail) {}
}
for {set i [expr {-$reach_x}]} {$i <= $reach_x} {incr i} {
    for {set j $low_y} {$j <= $high_y} {incr j} {
        if {($i + $j) % 2} continue
        set rail [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
        set bump_x [expr {$centre_x + $i * $step}]
        set bump_y [expr {$centre_y + $j * $step}]
        set found 0
        foreach strap $straps($rail) {
            lassign $strap x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            if {abs($x - $bump_x) > $half_pad} continue
            set low  [expr {max($y1, $bump_y - $half_pad)}]
            set high [expr {min($y2, $bump_y + $half_pad)}]
            for {set y [expr {$low + $feed_step / 2.0}]} {$y < $high} {set y [expr {$y + $feed_step}]} {
                lappend points($rail) [format {["%s", %.3f, %.3f]} $feed_layer $x $y]
                set found 1
            }
        }
        if {$found} { incr bumps($rail) }
    }
}

# ------------------------------------------------------------------------------
# Sign-off include
# ------------------------------------------------------------------------------

set channel [open $power_feed_file w]
puts $channel "# ------------------------------------------------------------------------------"
puts $channel "# [file tail $power_feed_file]"
puts $channel "# Supply feed points under the bumps, generated"
puts $channel "# ------------------------------------------------------------------------------"
puts $channel ""
puts $channel "# Written by flow/bumps.tcl from the finished layout: $bumps(VDD) VDD and\
               $bumps(VSS) VSS bumps,"
puts $channel "# $bump_pitch um pitch for each rail, $bump_pad um pads on the $feed_layer straps."
puts $channel ""
puts $channel "\[power.sources\]"
foreach rail {VDD VSS} {
    puts $channel "$rail = \["
    puts $channel "    [join $points($rail) ",\n    "],"
    puts $channel "\]"
}
close $channel
puts "bumps: VDD $bumps(VDD), VSS $bumps(VSS); feed points: VDD [llength $points(VDD)], VSS [llength $points(VSS)]"
