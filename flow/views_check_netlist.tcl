# ------------------------------------------------------------------------------
# views_check_netlist.tcl
# Read-back of the netlist, parasitics and constraints
# ------------------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set failed   {}

proc report_view {file passed detail} {
    puts [format "VIEW %-22s %s (%s)" $file [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { lappend ::failed $file }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $view_dir/csf.v
link_design csf

set timed_cells {}
foreach lib_cell [get_lib_cells */*] { dict set timed_cells [get_name $lib_cell] 1 }

# Taps, fill and decap cells have no timing view and connect no signal.
set untimed {}
set cell_count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cell_count
    if {![dict exists $timed_cells $master]} { lappend untimed [get_full_name $cell] }
}

# The netlist's ports must be the abstract's signal pins.
set lef [open $view_dir/csf.lef]
set lef_text [read $lef]
close $lef
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^  PIN (\S+)$} $lef_text] {
    if {$name ni {VDD VSS}} { lappend lef_pins $name }
}
set lef_pins [lsort $lef_pins]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

report_view csf.v [expr {![llength $untimed] && $ports eq $lef_pins}] \
    "$cell_count cells, [llength $untimed] without a timing view, [llength $ports] ports,\
     [expr {$ports eq $lef_pins ? "equal to" : "unlike"}] the LEF pins"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver without parasitics passes only when its net has no load, as on the
# unused SRAM data bits and the unused adder carries.
foreach corner {slow fast} {
    set file csf_$corner.spef
    read_spef $view_dir/$file
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "$file: annotation report not read"
    }
    set loaded {}
    foreach line [split $report "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    report_view $file [expr {![llength $loaded] && $partial == 0}] \
        "[expr {$unannotated - [llength $loaded]}] drivers without a load left out,\
         [llength $loaded] loaded nets and $partial partial nets unannotated"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The shift constraints are read first, because the functional ones define
# every clock of the shift mode again.
foreach mode {shift func} {
    set file csf_$mode.sdc
    with_output_to_variable messages [list read_sdc $view_dir/$file]
    puts -nonewline $messages
    set faults [regexp -all -line -inline {^.*(?:WARNING|ERROR|not found).*$} $messages]
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    report_view $file [expr {![llength $faults]}] \
        "clocks [join $clocks {, }], [llength $faults] warnings or errors"
}

if {[llength $failed]} { error "failed: $failed" }
