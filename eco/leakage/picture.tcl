# ------------------------------------------------------------------------------
# picture.tcl
# Layout with the cells coloured by threshold voltage
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The selection filter takes whole master names only, so each master used
# is selected on its own. SLVT cells are drawn red and LVT cells yellow. RVT
# cells keep the plain cell colour.
set ::picture_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L)$} $master -> vt]} {
        dict set ::picture_masters $master [expr {$vt eq "SL" ? 4 : 1}]
    }
}

set controls {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Layers/*" visible false
    dict for {master group} $::picture_masters {
        select -type Inst -filter Master=$master -highlight $group
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $controls false
