# ------------------------------------------------------------------------------
# picture.tcl
# Picture of the block with the ECO's cells and nets
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The new cells run from the synchronizer in the south to the north pins, so
# the whole die is drawn. The new cells and nets are highlighted, and the
# other wires are hidden.
set block [ord::get_db_block]
set ::picture_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match port_reset_* $name] || [string match {u_clock_reset.port_open*} $name]} {
        lappend ::picture_cells $name
    }
}
if {![llength $::picture_cells]} { error "no new cells in $::env(PICTURE_DEF)" }

set controls {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach name $::picture_cells { select -type Inst -name $name -highlight 0 }
    select -type Net -name port_reset_* -highlight 1
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $controls false
