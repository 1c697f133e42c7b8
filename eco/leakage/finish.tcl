# ------------------------------------------------------------------------------
# finish.tcl
# Database, DEF, netlist and parasitics of the swapped layout
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage_dir $::env(LEAKAGE_FINISH)

read_design_db $::env(LEAKAGE_INPUT)
set_parasitics
write_db      $stage_dir/csf.odb
write_def     $stage_dir/csf.def
write_verilog $stage_dir/csf.v

# The wires are those of release 1.1. The extraction is repeated so that the
# figures after the swap rest on the database that is handed off.
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/csf.spef
