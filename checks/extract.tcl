# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed layout for the checks
# ------------------------------------------------------------------------------

source flow/settings.tcl

# The layer resistances are set in library units, so one library is read.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_liberty [lindex $slow_libs 0]
read_def $::env(CHECK_DEF)
set_parasitics

extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(CHECK_SPEF)
