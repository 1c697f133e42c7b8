# ------------------------------------------------------------------------------
# slack_paths.tcl
# Endpoint slack and hold path cells of one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
source eco/leakage/common.tcl

set corner $::env(SLACK_CORNER)
set mode   $::env(SLACK_MODE)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The typical cell views carry the dates of the slow ones, and the SRAMs have
# a single view.
set corner_libs [dict create slow $slow_libs fast $fast_libs \
    typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]]
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner" }

define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }

# The layout is read from its DEF, the file that its GDS is merged from,
# rather than from the stage's database.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SLACK_DEF)
set_parasitics

if {$mode eq "func"} {
    read_func_sdc 1
} else {
    set ::clock_tree_built 1
    read_sdc $shift_sdc
}

# The extraction rules have a single model, so the typical corner reads the
# slow corner's parasitics.
read_spef -corner $corner $::env(SLACK_SPEF)

# ------------------------------------------------------------------------------
# Hold paths
# ------------------------------------------------------------------------------

# Worst hold path to every endpoint, with the cells of its data path. The
# path starts at the clock pin of the launching register, or at an input
# port, so the launch clock tree is not listed.
set hold [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $hold $pin] && [lindex [dict get $hold $pin] 0] <= $slack} continue
    set cells {}
    foreach point [get_property $path_end points] {
        set inst [instance_of [get_property $point pin]]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {[lindex $cells end] ne $name} { lappend cells $name }
    }
    dict set hold $pin [list $slack $cells]
}
if {![dict size $hold]} { error "no timed hold endpoint at $corner" }

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set channel [open $::env(SLACK_TABLE) w]
puts $channel [join {check endpoint slack_ps path_cells} "\t"]
dict for {pin entry} $hold {
    lassign $entry slack cells
    puts $channel [join [list hold_$corner $pin [format %.3f $slack] [join $cells " "]] "\t"]
}
if {$corner eq "slow"} {
    dict for {pin slack} [endpoint_slacks max slow] {
        puts $channel [join [list setup_slow $pin [format %.3f $slack] ""] "\t"]
    }
}
close $channel
