# ------------------------------------------------------------------------------
# fill.tcl
# Free sites in the filled layout for new cells
# ------------------------------------------------------------------------------

# The layout is filled, so a new cell needs a run of fill cells at least as
# wide as itself. The nearest such run to the cell's start point, searched in
# the rows up to search_rows away, loses the fill cells under the cell, and
# the cell is put there. Cells put earlier count as obstacles, so two new
# cells never take one run.
proc free_sites_for {inst x y fill_masters {search_um 12.0} {search_rows 6}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set width  [[$inst getMaster] getWidth]
    set row_h  [expr {int(round($::row_height * $dbu))}]
    set reach  [expr {int($search_um * $dbu)}]
    set box_x0 [expr {$x - $reach}]
    set box_x1 [expr {$x + $reach}]
    set box_y0 [expr {$y - ($search_rows + 1) * $row_h}]
    set box_y1 [expr {$y + ($search_rows + 1) * $row_h}]

    # Cells of each row in the search box, west to east
    set rows [dict create]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        if {[$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        if {[$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} continue
        if {[$box yMax] <= $box_y0 || [$box yMin] >= $box_y1} continue
        if {[$box yMax] - [$box yMin] > $row_h} continue
        set fill [expr {[lsearch -exact $fill_masters [[$other getMaster] getName]] >= 0}]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $fill $other]
    }

    # Runs of adjacent fill cells wide enough for the cell, nearest first
    set best {}
    dict for {row_y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set run {}
        foreach cell [concat $cells [list {0 0 0 {}}]] {
            lassign $cell x0 x1 fill other
            if {$fill && ([llength $run] == 0 || $x0 == [lindex $run end 1])} {
                lappend run $cell
                continue
            }
            if {[llength $run]} {
                set run_x0 [lindex $run 0 0]
                set run_x1 [lindex $run end 1]
                if {$run_x1 - $run_x0 >= $width} {
                    set left [expr {min(max($x - $width / 2, $run_x0), $run_x1 - $width)}]
                    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_h / 2 - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $left $row_y $run]
                    }
                }
            }
            set run [expr {$fill ? [list $cell] : {}}]
        }
    }
    if {$best eq ""} { error "no run of fill wide enough for [$inst getName] near the start point" }

    lassign $best distance left row_y run
    set removed 0
    foreach cell $run {
        lassign $cell x0 x1 fill other
        if {$x1 > $left && $x0 < $left + $width} {
            odb::dbInst_destroy $other
            incr removed
        }
    }
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return [list $removed [expr {double($distance) / $dbu}]]
}
