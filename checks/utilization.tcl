# ------------------------------------------------------------------------------
# utilization.tcl
# Core utilization at the start and in a layout
# ------------------------------------------------------------------------------

source flow/settings.tcl

set layout_def $::env(CHECK_DEF)
set stage      $::env(CHECK_STAGE)
set failed     0

# ------------------------------------------------------------------------------
# Start, from the floorplan
# ------------------------------------------------------------------------------

# The outline is sized from the first synthesis, so its figure is the start.
if {[info exists ::env(CHECK_OUTLINE)]} {
    set channel [open $::env(CHECK_OUTLINE)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^utilization\s+([0-9.]+)\s*$} $text -> start]} {
        error "no utilization line in $::env(CHECK_OUTLINE)"
    }
    set start_pct  [expr {100.0 * $start}]
    set target_pct [expr {100.0 * $core_utilization}]
    set verdict [expr {abs($start_pct - $target_pct) <= 1.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "FIGURE utilization_start_pct %.1f limit %.0f+-1 %s (%s)" \
              $start_pct $target_pct $verdict $::env(CHECK_OUTLINE)]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_def

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
if {$core_area <= 0} { error "$layout_def has no core rows" }

# Fill and decap cells take free space only and are left out.
set area 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "[$inst getName] is not placed"
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu2}]
    incr counted
}
if {!$counted} { error "$layout_def holds no cells" }

set layout_pct [expr {100.0 * $area / $core_area}]
set ceiling    [expr {100.0 * $placed_util_max}]
set verdict [expr {$layout_pct <= $ceiling ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failed }
puts [format "FIGURE utilization_%s_pct %.1f limit %.0f %s (%d instances, %.1f of %.1f um2, %s)" \
          $stage $layout_pct $ceiling $verdict $counted $area $core_area $layout_def]
exit [expr {$failed ? 1 : 0}]
