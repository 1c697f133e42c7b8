# ------------------------------------------------------------------------------
# idle_power.tcl
# Idle against full-load standard-cell power
# ------------------------------------------------------------------------------

source checks/load_design.tcl

set limit_pct 15.0

# Every connected output pin and every input port must take its activity from
# the simulation.
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[llength [get_nets -quiet -of_objects $pin]]} { incr drivers }
}

# Returns the power of the standard cells in watts, the SRAMs' own left out
proc cell_power {saif} {
    read_saif -scope csf_tb/dut [need_file $saif]
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
        error "no annotation count after reading $saif"
    }
    if {$annotated < 0.99 * $::drivers} {
        error "$saif annotates $annotated of $::drivers driver pins"
    }

    with_output_to_variable report { report_power -digits 6 }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> \
                  internal switching leakage total]} {
            error "no $group row in the power report of $saif"
        }
        if {![string is double -strict $total]} { error "unparsed $group row for $saif" }
        set power($group) $total
    }
    set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
    puts [format "%-5s %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW, %d of %d drivers annotated" \
              [file rootname [file tail $saif]] $saif [expr {1e3 * $cells}] [expr {1e3 * $power(Sequential)}] \
              [expr {1e3 * $power(Combinational)}] [expr {1e3 * $power(Clock)}] [expr {1e3 * $power(Macro)}] \
              $annotated $::drivers]
    return $cells
}

set load_w [cell_power [need_env LOAD_SAIF]]
set idle_w [cell_power [need_env IDLE_SAIF]]
if {$load_w <= 0} { error "no load power" }

set idle_pct [expr {100.0 * $idle_w / $load_w}]
set verdict [expr {$idle_pct <= $limit_pct ? "PASS" : "FAIL"}]
set line [format "FIGURE idle_power_pct %.1f limit %.0f %s (idle %.3f mW, load %.3f mW, %s corner, %s clocks, %s parasitics, %s)" \
              $idle_pct $limit_pct $verdict [expr {1e3 * $idle_w}] [expr {1e3 * $load_w}] \
              $check_corner $check_clocks $parasitics $check_def]
set summary [open [need_env CHECK_REPORT] w]
puts $summary $line
close $summary
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
