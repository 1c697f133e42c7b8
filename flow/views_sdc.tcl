# ------------------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode as read by the timer
# ------------------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)

read_design_db $view_dir/csf.odb

# The port budgets count from the mean arrival of the built tree, so the
# parasitics are read first. The written file names the reference register
# of each budget and needs no helper script.
read_spef $view_dir/csf_slow.spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
write_sdc $view_dir/csf_$mode.sdc
