# ------------------------------------------------------------------------------
# paths.tcl
# Worst paths through the new logic of the ECO
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/sram_views.tcl

read_corner_db $build_dir/7_finish/csf.odb
set_parasitics

set report  $::env(PATHS_REPORT)
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set channel [open $report w]
puts $channel "Worst paths through the port reset logic, extracted layout of the ECO"
close $channel

proc append_report {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

proc new_paths {mode} {
    set through [get_nets port_reset_*]
    set flop    [get_cells {u_clock_reset.port_open*}]
    foreach {delay corner} {max slow min fast} {
        with_output_to_variable text {
            puts "\n$mode, [expr {$delay eq "max" ? "setup and recovery" : "hold and removal"}], $corner corner"
            report_checks -path_delay $delay -corner $corner -through $through -group_path_count 5 -format end
            report_checks -path_delay $delay -corner $corner -to $::outputs -group_path_count 5 -format end
            report_checks -path_delay $delay -corner $corner -to [get_pins -of_objects $flop -filter "direction == input"] \
                -group_path_count 3 -format end
            report_checks -path_delay $delay -corner $corner -to [get_pins -of_objects $flop -filter "lib_pin_name == RESETN"] \
                -digits 1 -fields {fanout cap slew}
        }
        append_report $text
    }
    with_output_to_variable text {
        puts "\n$mode, slew and capacitance of the new nets, slow corner"
        foreach net [get_nets port_reset_*] {
            report_check_types -max_slew -max_capacitance -corner slow -net $net -verbose
        }
    }
    append_report $text
}

read_func_sdc 1
foreach corner {slow fast} { read_spef -corner $corner $build_dir/7_finish/csf.spef }
new_paths func

# The fall of rst_reg_n reaches the outputs through the clear arcs of the
# synchronizer and of port_open, which timing leaves out unless asked. The
# delay is reported without a constraint.
set sta_preset_clear_arcs_enabled 1
with_output_to_variable text {
    foreach {delay corner} {max slow min fast} {
        puts "\nfunc, rst_reg_n to the handshake outputs through the clear arcs, $corner corner"
        report_checks -unconstrained -path_delay $delay -corner $corner -from [get_ports rst_reg_n] \
            -to $outputs -digits 1 -fields {fanout cap slew}
    }
}
append_report $text
set sta_preset_clear_arcs_enabled 0

set ::clock_tree_built 1
read_sdc -mode shift $shift_sdc
foreach corner {slow fast} { read_spef -corner $corner $build_dir/7_finish/csf.spef }
new_paths shift
