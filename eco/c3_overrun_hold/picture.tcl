# ------------------------------------------------------------------------------
# picture.tcl
# Picture of the block with the ECO's spares and nets
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set ::eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "c3_hold"}]

# The ECO's cells are the drivers and loads of its nets. The other wires
# are hidden, so that the long net across the block shows.
set block [ord::get_db_block]
set ::picture_cells {}
foreach net [$block getNets] {
    if {![string match ${::eco_prefix}_* [$net getName]]} continue
    foreach iterm [$net getITerms] { lappend ::picture_cells [[$iterm getInst] getName] }
}
if {![llength $::picture_cells]} { error "no new nets in $::env(PICTURE_DEF)" }

set controls {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach name [lsort -unique $::picture_cells] { select -type Inst -name $name -highlight 0 }
    select -type Net -name ${::eco_prefix}_* -highlight 1
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $controls false
