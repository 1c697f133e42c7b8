# ------------------------------------------------------------------------------
# views_spef.tcl
# Extracted parasitics of the finished block at one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)

read_design_db $view_dir/csf.odb

# The kit's extraction rules hold a single model, which serves both corners.
set rules_model [dict get {slow 0 fast 0} $corner]
define_process_corner -ext_model_index $rules_model $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/csf_$corner.spef
