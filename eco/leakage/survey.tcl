# ------------------------------------------------------------------------------
# survey.tcl
# Cells, leakage and slack of a finished layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source eco/leakage/common.tcl

set survey_db    $::env(SURVEY_DB)
set survey_spef  $::env(SURVEY_SPEF)
set survey_table $::env(SURVEY_TABLE)

read_corner_db $survey_db
set_parasitics
read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $survey_spef }

# ------------------------------------------------------------------------------
# Leakage at the slow corner
# ------------------------------------------------------------------------------

set leakage [instance_leakage slow]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# One row a standard cell. Setup slack is the worst through any pin of the
# cell at the slow corner, hold the worst at either corner.
set classes [cell_classes]
set channel [open $survey_table w]
puts $channel [join {instance master vt class leakage_nw setup_ps hold_ps} "\t"]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $classes $name]} continue
    set master [[$inst getMaster] getName]
    lassign [cell_slacks $inst] setup hold
    puts $channel [join [list $name $master [vt_of $master] [dict get $classes $name] \
        [format %.4f [expr {[dict get $leakage $name] * 1e9}]] $setup $hold] "\t"]
}
close $channel
puts "survey: [dict size $classes] cells written to $survey_table"
