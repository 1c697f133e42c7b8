# ------------------------------------------------------------------------------
# hold_buffers.tcl
# Area of the hold repair's buffers
# ------------------------------------------------------------------------------

source flow/settings.tcl

set layout_def $::env(CHECK_DEF)
set limit_pct  10.0

# The timing repair names each buffer that it adds for hold hold<N>.
set hold_pattern {^hold[0-9]+$}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_def

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set cell_area 0.0
set hold_area 0.0
set holds     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp $hold_pattern [$inst getName]]} continue
    if {![regexp {^(BUF|HB)} [$master getName]]} {
        error "[$inst getName] carries a hold name but is a [$master getName]"
    }
    set hold_area [expr {$hold_area + $area}]
    incr holds
}

# A routed block with no hold buffer at all more likely means that the
# repair's naming changed, so that is not taken as a pass.
if {!$holds} { error "no instance of $layout_def matches $hold_pattern" }
if {$cell_area <= 0} { error "$layout_def holds no standard cells" }

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict  [expr {$hold_pct < $limit_pct ? "PASS" : "FAIL"}]
puts [format "FIGURE hold_buffer_area_pct %.2f limit %.0f %s (%d buffers, %.1f of %.1f um2, %s)" \
          $hold_pct $limit_pct $verdict $holds $hold_area $cell_area $layout_def]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
