# ------------------------------------------------------------------------------
# views_liberty.tcl
# Timing model of the finished block at one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set view_log $::env(VIEW_LOG)
set corner   $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------

# Exactly one corner is loaded, because with several the fast model takes the
# slow corner's clock-to-output. The typical cell views carry the same dates as
# the slow ones, and the SRAMs have their typical view at every corner.
set corner_libs [dict create slow $slow_libs fast $fast_libs \
    typical [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

read_db $view_dir/csf.odb

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The driving cells of the inputs are dropped, because the model would count
# the clock port's driver into every arc. The top places its own drivers.
# A grade's constraints read the block's, whose lines are taken in their place.
proc sdc_lines {path} {
    set source [open $path]
    set lines {}
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*source\s+(flow/\S+\.sdc)\s*$} $line -> nested]} {
            lappend lines {*}[sdc_lines $nested]
        } else {
            lappend lines $line
        }
    }
    close $source
    return $lines
}
set lines [sdc_lines $func_sdc]
set model_sdc $view_log/csf_func_$corner.sdc
set channel [open $model_sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} $line]} { error "$func_sdc: set_driving_cell runs on past one line" }
        continue
    }
    puts $channel $line
}
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc

# The rules' single model serves every corner, so the typical model reads the
# slow corner's parasitics.
read_spef $view_dir/csf_[dict get {slow slow typical slow fast fast} $corner].spef

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name csf_$corner $view_dir/csf_$corner.lib

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

# The timing model carries no power, so the block's leakage at this corner,
# from the views of its cells and SRAMs without activity, is written into the
# cell group for the top's power budget.
report_power -format json -digits 6 > $view_log/power_$corner.json
set channel [open $view_log/power_$corner.json]
set power [read $channel]
close $channel
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.e+]+)} $power -> leakage_w]} {
    error "no total leakage in $view_log/power_$corner.json"
}

set channel [open $view_dir/csf_$corner.lib]
set model [read $channel]
close $channel
set leakage_line [format "    cell_leakage_power : %.1f;" [expr {$leakage_w * 1e12}]]
if {![regexp {leakage_power_unit\s*:\s*"?1pW"?\s*;} $model]} {
    error "csf_$corner.lib does not give leakage in pW"
}
if {![regsub {(\n\s*cell\s*\(\s*"?csf"?\s*\)\s*\{\n\s*area\s*:[^;]*;)} $model "\\1\n$leakage_line" model]} {
    error "no area line in the cell group of csf_$corner.lib"
}
set channel [open $view_dir/csf_$corner.lib w]
puts -nonewline $channel $model
close $channel
