# ------------------------------------------------------------------------------
# place.tcl
# Port buffers, repair and detailed placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_design_db $build_dir/3_scan_stitch/csf.odb
read_func_sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint must be timed in the functional mode, scan inputs included.
with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "the constraints leave endpoints untimed"
}

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

# The test ports are constant under the functional constraints, and buffering
# passes constant nets by. They are freed here so that they get port buffers
# and scan_en its buffer tree, and the constraints are read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]

# Synthesis shares one tie cell of each kind, and every tied pin gets its own.
foreach tie {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
    repair_tie_fanout -separation 1 $tie/[expr {[string match TIEHI* $tie] ? "H" : "L"}]
}
buffer_ports
estimate_parasitics -placement
repair_design
read_func_sdc

detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

proc clock_slack {clock} {
    with_output_to_variable report {
        report_checks -path_delay max -path_group $clock -format end -group_path_count 100000
    }
    set worst {}
    set total 0.0
    foreach line [split $report "\n"] {
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $worst $total]
}

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2}]

set summary [open $build_dir/4_place/timing.txt w]
foreach clock {clk_core clk_reg} {
    lassign [clock_slack $clock] worst total
    puts $summary [format "%-14s wns %9.1f ps  tns %11.1f ps" $clock $worst $total]
}
puts $summary [format "%-14s %d" cells $cells]
puts $summary [format "%-14s %.1f um2" cell_area $cell_area]
puts $summary [format "%-14s %.3f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance} \
    > $build_dir/4_place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/4_place/electrical.rpt
report_design_area

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db      $build_dir/4_place/csf.odb
write_def     $build_dir/4_place/csf.def
write_verilog $build_dir/4_place/csf.v

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $build_dir/4_place/congestion.rpt -verbose
