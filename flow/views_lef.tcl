# ------------------------------------------------------------------------------
# views_lef.tcl
# Abstract LEF of the finished block
# ------------------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)

read_design_db $view_dir/csf.odb
write_abstract_lef $view_dir/csf.lef
