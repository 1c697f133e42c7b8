# ------------------------------------------------------------------------------
# endpoints.tcl
# Endpoint slack table of one corner and mode
# ------------------------------------------------------------------------------

source flow/settings.tcl
source eco/leakage/common.tcl

set corner $::env(ENDPOINT_CORNER)
set mode   $::env(ENDPOINT_MODE)
read_corner_session $::env(ENDPOINT_DB) $corner $mode $::env(ENDPOINT_SPEF)

set slacks [dict create hold_$corner [endpoint_slacks min $corner]]
if {$corner eq "slow"} { dict set slacks setup_slow [endpoint_slacks max slow] }
write_mode_slacks $::env(ENDPOINT_TABLE) $slacks
