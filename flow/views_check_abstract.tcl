# ------------------------------------------------------------------------------
# views_check_abstract.tcl
# Read-back of the abstract LEF and timing models
# ------------------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set failed   {}

proc report_view {file passed detail} {
    puts [format "VIEW %-22s %s (%s)" $file [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { lappend ::failed $file }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $view_dir/csf.lef

set master [[ord::get_db] findMaster csf]
if {$master eq "NULL"} { error "csf.lef holds no macro csf" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [format "%.2f x %.2f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# The die area of the finished DEF stands in its header.
set def [open $view_dir/csf.def]
set die_size ""
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_size [format "%.2f x %.2f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        break
    }
}
close $def

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        lappend signal_pins [$mterm getName]
    }
}
set signal_pins [lsort $signal_pins]

set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstruction_layers} { lappend obstruction_layers $layer }
}
set metals_missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstruction_layers} { lappend metals_missing $layer }
}

set obstructions [expr {[llength $metals_missing] ? "no obstruction on $metals_missing" : "obstructions on M1 to M9"}]
report_view csf.lef [expr {$size eq $die_size && ![llength $metals_missing]
                           && [lsort $supply_pins] eq {VDD VSS}}] \
    "$size um against a die of $die_size um, [llength $signal_pins] signal pins,\
     supplies [lsort $supply_pins], $obstructions"

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# First entry of the late clock tree path of clk_core, as written
proc clock_tree_latency {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}
    if {![regexp $pattern $text -> latency]} { error "$file: no clock tree path" }
    return $latency
}

set latencies {}
foreach corner {slow typical fast} {
    set file csf_$corner.lib
    read_liberty $view_dir/$file
    set cell [get_lib_cells -quiet csf_$corner/csf]
    set model_pins {}
    if {[llength $cell]} {
        foreach pin [get_lib_pins -quiet csf_$corner/csf/*] {
            lappend model_pins [get_full_name $pin]
        }
    }
    # A bus is listed by its own name as well as by its bits.
    set model_pins [lmap pin $model_pins { lindex [split $pin /] end }]
    set model_pins [lsort [lmap pin $model_pins {
        if {[lsearch -glob $model_pins "$pin\\\[*"] >= 0} continue
        set pin
    }]]
    set latency [clock_tree_latency $view_dir/$file]
    lappend latencies $latency
    report_view $file [expr {[llength $cell] && $model_pins eq $signal_pins}] \
        "[llength $model_pins] pins, [expr {$model_pins eq $signal_pins ? "equal to" : "unlike"}] the LEF,\
         clk_core tree path $latency ps"
}

# The corners must order their clock tree paths, or a model was timed with
# another corner's views.
lassign $latencies slow typical fast
report_view "corner order" [expr {$slow > $typical && $typical > $fast}] \
    "clk_core tree path $slow, $typical and $fast ps at slow, typical and fast"

if {[llength $failed]} { error "failed: $failed" }
