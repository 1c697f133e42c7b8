# ------------------------------------------------------------------------------
# mutate.tcl
# Filter path copy with one mutant in its last column
# ------------------------------------------------------------------------------

# tclsh tb/proofs/mutate.tcl MUTANT OUTPUT_DIR
lassign $argv mutant output_dir

# Mutant edit, matching exactly one place in the tap column. The cancel and the
# core reset no longer clear the last-product flag of the multiply stage.
set column_edits(partial_last) [list \
    "            partial_last   <= 1'b0;" \
    "            partial_last   <= MUTATED ? multiply_last : 1'b0;"]

if {![info exists column_edits($mutant)]} {
    puts stderr "mutate.tcl: no mutant $mutant"
    exit 1
}

proc read_file {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

proc replace_once {text old new what} {
    set start [string first $old $text]
    if {$start < 0 || [string first $old $text [expr {$start + 1}]] >= 0} {
        puts stderr "mutate.tcl: $what does not match exactly once"
        exit 1
    }
    return [string replace $text $start [expr {$start + [string length $old] - 1}] $new]
}

file mkdir $output_dir

# Tap column with the mutant behind a parameter
set column [read_file rtl/csf_tap_column.sv]
set column [replace_once $column "module csf_tap_column (" \
    "module csf_tap_column_mutant #(\n    parameter bit MUTATED = 1'b0\n) (" "column header"]
lassign $column_edits($mutant) old new
set column [replace_once $column $old $new "mutant $mutant"]
write_file [file join $output_dir csf_tap_column_mutant.sv] $column

# Filter path that sets the parameter in its last column only
set path [read_file rtl/csf_filter_path.sv]
set path [replace_once $path "module csf_filter_path #(" "module csf_filter_path_mutant #(" "path header"]
set path [replace_once $path "csf_tap_column u_column (" \
    "csf_tap_column_mutant #(.MUTATED(column == COLUMNS - 1)) u_column (" "column instance"]
write_file [file join $output_dir csf_filter_path_mutant.sv] $path
