# ------------------------------------------------------------------------------
# global_place.tcl
# First global placement, timing and routability driven
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_design_db $build_dir/2_floorplan/csf.odb
read_func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------

# The root gates stand in one row of the band just north of the south gap,
# where the clock enters, so that an idle block stops its clock ahead of the
# large subtrees. They are fixed before the cells are spread.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set gap   ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$core yMin]} { set gap $box }
}
set site_step [expr {round($site_width * $dbu)}]
set row_step  [expr {round($row_height * $dbu)}]
if {$gap ne ""} {
    set root_x [expr {([$gap xMin] + [$gap xMax]) / 2}]
    set top    [$gap yMax]
} else {
    # With an odd column count the clock enters through the channel of the
    # middle south cluster, and the band starts above that row's macros.
    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set top     [$core yMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} { set top [expr {max($top, [$box yMax])}] }
    }
}
set root_y    [expr {[$core yMin] + (($top - [$core yMin]) / $row_step + 3) * $row_step}]
set gates     [lsort [lmap inst [$block getInsts] {
    expr {[regexp $root_gate_pattern [$inst getName]] ? $inst : [continue]}
}]]
set spacing   [expr {30 * $site_step}]
set x [expr {$root_x - ([llength $gates] * $spacing) / 2}]
foreach gate $gates {
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    $gate setLocation $x $root_y
    $gate setPlacementStatus FIRM
    incr x $spacing
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_global_place/csf.odb
