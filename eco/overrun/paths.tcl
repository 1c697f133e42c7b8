# ------------------------------------------------------------------------------
# paths.tcl
# Worst paths through the new logic of the ECO
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl

read_corner_db $build_dir/7_finish/csf.odb
set_parasitics

# The new nets carry the prefix of the ECO, and the new flops' pins are named
# by their registers, so both ends of every new path are found.
set report $::env(PATHS_REPORT)
set channel [open $report w]
puts $channel "Worst paths through the overrun logic, extracted layout of the ECO"
close $channel

proc new_paths {mode} {
    set through [get_nets overrun_*]
    set flops [get_pins {taken_history*/D overrun_flag*/D}]
    foreach {delay corner} {max slow min fast} {
        with_output_to_variable text {
            puts "\n$mode, [expr {$delay eq "max" ? "setup" : "hold"}], $corner corner"
            report_checks -path_delay $delay -corner $corner -through $through -group_path_count 3 \
                -format end
            report_checks -path_delay $delay -corner $corner -through $through -digits 1 \
                -fields {fanout cap slew}
            report_checks -path_delay $delay -corner $corner -to $flops -group_path_count 3 -format end
        }
        set channel [open $::report a]
        puts $channel $text
        close $channel
    }
}

read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $build_dir/7_finish/csf.spef }
new_paths func

set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $build_dir/7_finish/csf.spef }
new_paths shift
