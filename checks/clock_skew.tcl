# ------------------------------------------------------------------------------
# clock_skew.tcl
# Core clock skew with SRAM internal latency
# ------------------------------------------------------------------------------

source checks/load_design.tcl

set limit_ps 80.0

# The internal clock point of an SRAM lies its internal latency behind its pin.
set earliest {}
set latest   {}
foreach row [clock_pin_table] {
    lassign $row pin clock master arrival internal
    if {$clock ne "clk_core"} continue
    set point [expr {$arrival + $internal}]
    if {$earliest eq "" || $point < [lindex $earliest 1]} { set earliest [list $pin $point] }
    if {$latest eq ""   || $point > [lindex $latest 1]}   { set latest   [list $pin $point] }
}

set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "earliest %8.1f ps  %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "latest   %8.1f ps  %s" [lindex $latest 1] [lindex $latest 0]]

set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "FIGURE skew_%s_ps %.1f limit %.0f %s (%s clocks, %s parasitics, %s)" \
          $check_corner $skew $limit_ps $verdict $check_clocks $parasitics $check_def]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
