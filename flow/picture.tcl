# ------------------------------------------------------------------------------
# picture.tcl
# Small picture of a layout from its DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply grid covers the cells, so it stays hidden. The display controls
# exist only in the GUI, which runs here without a window.
set controls {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
    }
    gui::fit
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $controls false
