# ------------------------------------------------------------------------------
# eco_figures.tcl
# Extracted timing of both modes around the ECO
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl
source flow/reports.tcl

set label $::env(ECO_LABEL)
set spef  $::env(ECO_SPEF)

read_corner_db $::env(ECO_DB)
set_parasitics

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# This session writes no database, because extraction drops the router's
# patches from the one in memory.
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef

# ------------------------------------------------------------------------------
# Timing of both modes
# ------------------------------------------------------------------------------

# The parasitics are read after each set of constraints, because loads set
# later are not timed until then.
set summary [open $::env(ECO_SUMMARY) a]

# Worst slack of the loaded mode over both corners and the given clocks
proc worst_slack_of {delay clocks} {
    set worst {}
    foreach corner {slow fast} {
        foreach clock $clocks {
            set slack [lindex [slack_summary $delay $corner $clock] 0]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
    }
    return $worst
}

puts $summary "$label, func"
read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $spef }
write_timing_summary $summary {clk_core clk_reg}
puts $summary ""
write_clock_summary $summary
set worst [list [worst_slack_of max {clk_core clk_reg}] [worst_slack_of min {clk_core clk_reg}]]

with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violations [llength [regexp -all -inline -line {\(VIOLATED\)\s*$} $report]]

# The shift mode, once named, takes the place of the functional constraints.
puts $summary ""
puts $summary "$label, shift"
set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $spef }
write_timing_summary $summary {clk_core}
lappend worst [worst_slack_of max {clk_core}] [worst_slack_of min {clk_core}]

puts $summary ""
puts $summary [format "%-34s %d" "$label, electrical violations" $violations]
puts $summary ""
write_cell_summary $summary
puts $summary ""
close $summary

# The repaired database must meet every target of the flow before fill.
if {$label eq "after"} {
    foreach slack $worst {
        if {$slack eq "" || $slack < 0} { error "the repaired database misses timing ($worst)" }
    }
    if {$violations} { error "the repaired database has $violations electrical violations" }
}
