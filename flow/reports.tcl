# ------------------------------------------------------------------------------
# reports.tcl
# Timing, cell and clock summaries of a stage
# ------------------------------------------------------------------------------

# Worst and total slack of one path group at one corner
proc slack_summary {delay corner group} {
    with_output_to_variable report {
        report_checks -path_delay $delay -corner $corner -path_group $group -format end \
            -group_path_count 100000 -slack_max 0
    }
    set total 0.0
    set count 0
    foreach line [split $report "\n"] {
        if {![regexp {(-?[0-9.]+) \(VIOLATED\)\s*$} $line -> slack]} continue
        set total [expr {$total + $slack}]
        incr count
    }
    with_output_to_variable report {
        report_checks -path_delay $delay -corner $corner -path_group $group -format end
    }
    set worst {}
    foreach line [split $report "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} { set worst $slack }
    }
    list $worst $total $count
}

proc write_timing_summary {channel {clocks {clk_core clk_reg}}} {
    puts $channel [format "%-6s %-5s %-9s %10s %12s %8s" check corner clock wns_ps tns_ps failing]
    foreach {check delay} {setup max hold min} {
        foreach corner {slow fast} {
            foreach clock $clocks {
                lassign [slack_summary $delay $corner $clock] worst total count
                puts $channel [format "%-6s %-5s %-9s %10s %12.1f %8d" $check $corner $clock $worst $total $count]
            }
        }
    }
}

# Cell counts and areas. Hold buffers are found by the prefix that the repair
# gives them.
proc write_cell_summary {channel} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count(cells) 0
    set count(slvt)  0
    set count(hold)  0
    set count(clock) 0
    set area(cells)  0.0
    set area(hold)   0.0
    set area(macros) 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area_um2 [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set area(macros) [expr {$area(macros) + $area_um2}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr count(cells)
        set area(cells) [expr {$area(cells) + $area_um2}]
        if {[string match *_SL $name]} { incr count(slvt) }
        if {[string match hold* [$inst getName]]} {
            incr count(hold)
            set area(hold) [expr {$area(hold) + $area_um2}]
        }
        if {[string match clkbuf* [$inst getName]]} { incr count(clock) }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts $channel [format "%-22s %10d" cells $count(cells)]
    puts $channel [format "%-22s %10.1f" cell_area_um2 $area(cells)]
    puts $channel [format "%-22s %10.3f" utilization [expr {($area(cells) + $area(macros)) / $core_area}]]
    puts $channel [format "%-22s %10d" clock_buffers $count(clock)]
    puts $channel [format "%-22s %10d" hold_buffers $count(hold)]
    puts $channel [format "%-22s %10.1f" hold_buffer_area_um2 $area(hold)]
    puts $channel [format "%-22s %10.2f" hold_buffer_area_pct [expr {100.0 * $area(hold) / $area(cells)}]]
    puts $channel [format "%-22s %10d" slvt_cells $count(slvt)]
    puts $channel [format "%-22s %10.2f" slvt_pct [expr {100.0 * $count(slvt) / $count(cells)}]]
}

# Clock arrival at the slow corner, late, for the flops of each clock and for
# the internal clock point of each SRAM
proc write_clock_summary {channel} {
    array set internal_latency {fakeram7_256x32 70.0 fakeregfile_32x46 40.0}
    set macros {}
    foreach clock {clk_core clk_reg} {
        set arrivals {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
            set master [get_property [get_property $pin instance] ref_name]
            if {[string match ICG* $master]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {[info exists internal_latency($master)]} {
                lappend macros [list [get_full_name $pin] $arrival [expr {$arrival + $internal_latency($master)}]]
                set arrival [expr {$arrival + $internal_latency($master)}]
            }
            lappend arrivals $arrival
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $channel [format "%-9s sinks %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
            $clock [llength $arrivals] $low $high [expr {$high - $low}]]
    }
    puts $channel ""
    puts $channel [format "%-62s %8s %8s" "SRAM clock pin" pin_ps point_ps]
    foreach macro [lsort -index 0 $macros] {
        puts $channel [format "%-62s %8.1f %8.1f" {*}$macro]
    }
}
