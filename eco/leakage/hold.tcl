# ------------------------------------------------------------------------------
# hold.tcl
# Hold check of the swaps at one corner and mode
# ------------------------------------------------------------------------------

source flow/settings.tcl
source eco/leakage/common.tcl
source eco/leakage/settings.tcl
source eco/leakage/hold_repair.tcl

set corner    $::env(LEAKAGE_CORNER)
set mode      $::env(LEAKAGE_MODE)
set stage_dir $::env(LEAKAGE_DIR)
set swap_file $stage_dir/swaps.tsv

read_corner_session $stage_dir/csf.odb $corner $mode $::env(LEAKAGE_SPEF)
set swaps [read_swaps $swap_file]
set rejected [read_rejected $stage_dir/rejected.txt]
set start [read_mode_slacks $::env(LEAKAGE_START_SLACKS)]

set reverted [repair_hold hold_$corner [dict get $start hold_$corner]]
puts "hold $mode $corner: $reverted swaps reverted"

set channel [open $stage_dir/rounds.txt a]
puts $channel [format "hold %-5s %-4s  reverted %4d" $mode $corner $reverted]
close $channel
if {$reverted} {
    write_swaps $swap_file $swaps
    write_rejected $stage_dir/rejected.txt $rejected
    write_db $stage_dir/csf.odb
}
