# ------------------------------------------------------------------------------
# insertion.tcl
# Clock insertion delay and per-SRAM clock report
# ------------------------------------------------------------------------------

source checks/load_design.tcl

array set limit_ps {clk_core 350.0 clk_reg 420.0}
set report_file [need_env CHECK_REPORT]

set table [clock_pin_table]
foreach clock {clk_core clk_reg} {
    set latest($clock) {}
    set count($clock) 0
}
foreach row $table {
    lassign $row pin clock master arrival internal
    if {[info exists internal_latency($master)]} continue
    incr count($clock)
    if {$latest($clock) eq "" || $arrival > [lindex $latest($clock) 1]} {
        set latest($clock) [list $pin $arrival]
    }
}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

set report [open $report_file w]
puts $report "# Clock insertion of csf, $check_corner corner, $check_clocks clocks, $parasitics parasitics"
puts $report "# Layout $check_def"
puts $report [format "%-9s %-7s %10s  %s" clock flops max_ps pin]
foreach clock {clk_core clk_reg} {
    if {!$count($clock)} { error "no flops on $clock" }
    puts $report [format "%-9s %7d %10.1f  %s" $clock $count($clock) \
                      [lindex $latest($clock) 1] [lindex $latest($clock) 0]]
}
puts $report ""
puts $report [format "%-58s %-18s %-6s %10s %10s %10s" macro master pin pin_ps internal_ps point_ps]
foreach row [lsort -index 0 -dictionary $table] {
    lassign $row pin clock master arrival internal
    if {![info exists internal_latency($master)]} continue
    lassign [split $pin /] instance pin_name
    puts $report [format "%-58s %-18s %-6s %10.1f %10.1f %10.1f" $instance $master $pin_name \
                      $arrival $internal [expr {$arrival + $internal}]]
    lappend macro_arrivals($master) $arrival
}
close $report

foreach master [lsort [array names macro_arrivals]] {
    set values $macro_arrivals($master)
    puts [format "clock report: %-18s %2d clock pins, insertion %.1f to %.1f ps" $master [llength $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "clock report: written to $report_file"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failed 0
foreach clock {clk_core clk_reg} {
    set value [lindex $latest($clock) 1]
    set verdict [expr {$value <= $limit_ps($clock) ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "FIGURE insertion_%s_%s_ps %.1f limit %.0f %s (%s clocks, %s parasitics, %s)" \
              $clock $check_corner $value $limit_ps($clock) $verdict $check_clocks $parasitics $check_def]
}
exit [expr {$failed ? 1 : 0}]
