# ------------------------------------------------------------------------------
# zones.tcl
# Utilization of the derivative's floorplan zones, with and without spares
# ------------------------------------------------------------------------------

# Reads a placed or finished DEF (ZONE_DEF) and gives, for each zone of the
# floorplan, the standard-cell area over the free row area of the zone, once
# with every cell and once without the spare cells. The zones are found as
# the spare islands are: the west and east zones beside the macro rows, the
# band between the rows and the channels of each row. Fill cells are left
# out; taps count, since they take row sites as cells do.

source flow/settings.tcl
source flow/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ZONE_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set llx [um [$core xMin]]
set lly [um [$core yMin]]
set urx [um [$core xMax]]
set ury [um [$core yMax]]

set macros {}
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    lappend macros $entry
    if {[$box yMin] == [$core yMin]} { lappend south $entry }
    if {[$box yMax] == [$core yMax]} { lappend north $entry }
}
if {![llength $south] || ![llength $north]} { error "zones: no macro rows on the core's edges" }
set rows_west  [expr {min([lindex [lsort -real -index 0 $south] 0 0], [lindex [lsort -real -index 0 $north] 0 0])}]
set rows_east  [expr {max([lindex [lsort -real -index 1 $south] end 1], [lindex [lsort -real -index 1 $north] end 1])}]
set south_top  [lindex [lsort -real -index 3 $south] end 3]
set north_foot [lindex [lsort -real -index 2 $north] 0 2]

# Zone boxes {name x0 x1 y0 y1}. The halo beside the rows is its own strip.
set zones [list \
    [list west    $llx $rows_west $lly $ury] \
    [list east    $rows_east $urx $lly $ury] \
    [list band    $rows_west $rows_east $south_top $north_foot]]
foreach {label row low high} [list north $north $north_foot $ury south $south $lly $south_top] {
    set boxes [lsort -real -index 0 $row]
    set number 0
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set left  [lindex $boxes [expr {$i - 1}] 1]
        set right [lindex $boxes $i 0]
        if {$right - $left < $narrow_channel} continue
        lappend zones [list "$label channel $number" $left $right $low $high]
        incr number
    }
}

# Free row area of a box: the rows inside it, less what macros cover
proc overlap {a0 a1 b0 b1} { expr {max(0.0, min($a1, $b1) - max($a0, $b0))} }
proc free_area {x0 x1 y0 y1} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set rx0 [um [$box xMin]]
        set rx1 [um [$box xMax]]
        set ry0 [um [$box yMin]]
        set ry1 [um [$box yMax]]
        set height [overlap $y0 $y1 $ry0 $ry1]
        if {$height <= 0} continue
        set width [overlap $x0 $x1 $rx0 $rx1]
        foreach macro $::macros {
            lassign $macro mx0 mx1 my0 my1
            if {[overlap $my0 $my1 $ry0 $ry1] <= 0} continue
            set width [expr {$width - [overlap [expr {max($x0, $rx0)}] [expr {min($x1, $rx1)}] $mx0 $mx1]}]
        }
        set area [expr {$area + max(0.0, $width) * $height}]
    }
    return $area
}

puts [format "%-18s %9s %10s %10s %7s %7s %6s" zone row_um2 cells_um2 spare_um2 with without spares]
set worst ""
foreach zone $zones {
    lassign $zone name x0 x1 y0 y1
    set cells 0.0
    set spares 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set box [$inst getBBox]
        set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cells [expr {$cells + $area}]
        if {[string match $spare_prefix* [$inst getName]]} {
            set spares [expr {$spares + $area}]
            incr count
        }
    }
    set free [free_area $x0 $x1 $y0 $y1]
    if {$free <= 0} { error "zones: zone $name has no free row area" }
    set with [expr {100.0 * $cells / $free}]
    set without [expr {100.0 * ($cells - $spares) / $free}]
    puts [format "%-18s %9.1f %10.1f %10.1f %6.1f%% %6.1f%% %6d" $name $free $cells $spares $with $without $count]
    if {$worst eq "" || $with > [lindex $worst 1]} { set worst [list $name $with $without] }
}
puts [format "FIGURE zone_utilization_max_pct %.1f (%s; %.1f without spares, %s)" \
          [lindex $worst 1] [lindex $worst 0] [lindex $worst 2] $::env(ZONE_DEF)]
