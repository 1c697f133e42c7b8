# ------------------------------------------------------------------------------
# hold_repair.tcl
# Swaps taken back where an endpoint's hold got worse
# ------------------------------------------------------------------------------

# A slower cell only delays the paths through it, so an endpoint whose hold
# path holds a swapped cell must not lose hold. A swapped cell also has a
# lower input capacitance, which speeds up the driver ahead of it, so other
# endpoints behind that driver can lose a little. Those must keep the hold
# floor, or their start slack where that was lower. Only where no swap lies
# within the cone searched may an endpoint fall short, by the small change
# that the timer carries from swaps farther back. A missed bound takes back
# the swaps that load the path's nets or its fan-in cone, nearest and latest
# first, and those on the path itself last.
proc repair_hold {check start_table} {
    upvar #0 swaps swaps
    set corner [lindex [split $check _] 1]
    set reverted 0
    set touched 0
    dict for {pin slack} [endpoint_slacks min $corner] {
        if {![dict exists $start_table $pin]} { error "$pin has no start hold slack at $corner" }
        set start [dict get $start_table $pin]
        if {$slack >= $start - $::slack_tolerance_ps} continue
        while 1 {
            lassign [path_cells $pin min $::cone_depth] on_path cone
            set bound [expr {min($start, $::hold_floor_ps)}]
            foreach name $on_path {
                if {[dict exists $swaps $name]} { set bound $start; break }
            }
            if {[get_property [endpoint_of $pin] slack_min] >= $bound - $::slack_tolerance_ps} break
            foreach name $on_path { dict set cone $name [expr {$::cone_depth + 1}] }
            set found [lsort -integer -index 1 [lsort -integer -decreasing -index 2 [lmap {name depth} $cone {
                if {![dict exists $swaps $name]} continue
                list $name $depth [lindex [dict get $swaps $name] 2]
            }]]]
            if {![llength $found]} {
                if {[get_property [endpoint_of $pin] slack_min] >= $bound - $::far_change_ps} break
                report_checks -to [endpoint_of $pin] -path_delay min -format full_clock_expanded -fields {cap slew}
                error "$pin misses its hold bound of $bound ps at $corner with no swap on or beside its path"
            }
            revert_swap [lindex $found 0 0]
            incr reverted
        }
    }
    return $reverted
}
