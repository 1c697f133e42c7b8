# ------------------------------------------------------------------------------
# picture.tcl
# Picture of the area around the new cells
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The window spans the new cells with a margin. The new cells and their nets
# are highlighted, and the other wires are hidden.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {8 * $dbu}]
set box    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match overrun_* $name] && ![string match *taken_history* $name] && \
        ![string match overrun_flag* $name]} continue
    set cell [$inst getBBox]
    if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
    lappend new_cells $name
}
if {$box eq ""} { error "no new cells in $::env(PICTURE_DEF)" }
lassign $box x0 y0 x1 y1
set ::picture_area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
                         [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
set ::picture_cells $new_cells

set controls {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach name $::picture_cells { select -type Inst -name $name -highlight 0 }
    select -type Net -name overrun_* -highlight 1
    save_image -area $::picture_area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $controls false
