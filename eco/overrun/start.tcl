# ------------------------------------------------------------------------------
# start.tcl
# Start database of the ECO, written as DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_design_db $::env(START_BUILD)/6_eco/csf.odb
write_def $::env(START_DEF)
