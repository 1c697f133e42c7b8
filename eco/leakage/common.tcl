# ------------------------------------------------------------------------------
# common.tcl
# Cell classes, slack and leakage queries
# ------------------------------------------------------------------------------

# Threshold-voltage flavour of a kit master, from its name
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
    return ""
}

# The database escapes the brackets of generated names, and the timer names
# them without. Swaps are kept under the timer's names.
proc timing_name {db_name} {
    string map {\\ {}} $db_name
}

# The same cell in another flavour
proc flavour_of {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt"
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Every standard cell that has a logic function, by class. Clock cells drive a
# clock net or are clock gates. Hold buffers carry the repair's name. The scan
# enable class is the buffer tree behind the scan_en port. Registers are the
# scan flops. Cells inside an SRAM wrapper form a class of their own, and the
# spare cells of the derivative's islands another, which is never swapped.
proc cell_classes {} {
    set block [ord::get_db_block]
    set enable_nets [dict create]
    set pending [list [[$block findBTerm scan_en] getNet]]
    set enable_cells [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $enable_nets [$net getName]]} continue
        dict set enable_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            dict set enable_cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }

    set classes [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [vt_of $master_name] eq ""} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
        set name [$inst getName]
        set class data
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
        }
        if {[string match spare_* $name]} {
            set class spare
        } elseif {$drives_clock || [string match ICG* $master_name]} {
            set class clock
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            set class hold
        } elseif {[dict exists $enable_cells $name]} {
            set class scan_enable
        } elseif {[$master isSequential]} {
            set class register
        } elseif {[regexp {\.u_(coef|front|mirror)_ram\.} $name]} {
            set class sram_wrapper
        }
        dict set classes $name $class
    }
    return $classes
}

# ------------------------------------------------------------------------------
# Slack and leakage
# ------------------------------------------------------------------------------

# Worst setup and hold slack in ps through any signal pin of a cell, over the
# corners loaded. An unconstrained cell reads inf.
proc cell_slacks {inst} {
    set setup inf
    set hold inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach {property var} {slack_max setup slack_min hold} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($value < [set $var])} {
                set $var [format %.2f $value]
            }
        }
    }
    list $setup $hold
}

# Delay in ps of a cell on its latest arc, from the latest arrival at its
# inputs to the latest at its outputs
proc cell_delay {inst} {
    set latest_in {}
    set latest_out {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            set var latest_in
        } elseif {[$iterm isOutputSignal]} {
            set var latest_out
        } else {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e6} continue
            if {[set $var] eq "" || $value > [set $var]} { set $var $value }
        }
    }
    if {$latest_in eq "" || $latest_out eq ""} { return 0.0 }
    expr {max($latest_out - $latest_in, 0.0)}
}

# Leakage in watts of every instance at one corner
proc instance_leakage {corner} {
    set file [file join [file dirname $::survey_table] leakage_$corner.json]
    report_power -corner $corner -instances [get_cells *] -format json -digits 6 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set leakage [dict create]
    foreach {- name value} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"leakage": ([-0-9.e+]+)} $text] {
        dict set leakage [string map {\\\\ \\} $name] $value
    }
    if {![dict size $leakage]} { error "no instance leakage read from $file" }
    return $leakage
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Slack in ps of every endpoint at one corner, from the worst path to each
proc endpoint_slacks {delay corner} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {![dict size $slacks]} { error "no timed endpoint at $corner" }
    return $slacks
}

# Endpoint slacks of the loaded mode: setup at the slow corner, hold at both
proc mode_slacks {} {
    dict create setup_slow [endpoint_slacks max slow] hold_slow [endpoint_slacks min slow] \
        hold_fast [endpoint_slacks min fast]
}

proc write_mode_slacks {file slacks} {
    set channel [open $file w]
    puts $channel [join {check endpoint slack_ps} "\t"]
    dict for {check table} $slacks {
        dict for {pin slack} $table { puts $channel [join [list $check $pin [format %.3f $slack]] "\t"] }
    }
    close $channel
}

proc read_mode_slacks {file} {
    set channel [open $file]
    gets $channel header
    if {$header ne [join {check endpoint slack_ps} "\t"]} { error "$file is no endpoint table" }
    set slacks [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] check pin slack
        dict set slacks $check $pin $slack
    }
    close $channel
    return $slacks
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

# One corner a session, as sign-off times them, so that the register clock,
# which is generated inside the block, takes that corner's latency alone.
proc read_corner_session {db corner mode spef} {
    define_corners $corner
    set libs [dict get [dict create slow $::slow_libs fast $::fast_libs] $corner]
    foreach lib $libs { read_liberty -corner $corner $lib }
    read_db $db
    set_parasitics
    if {$mode eq "func"} {
        read_func_sdc 1
    } else {
        set ::clock_tree_built 1
        read_sdc $::shift_sdc
    }
    read_spef -corner $corner $spef
}

# Cell, leakage and mean delay of every kit cell at the slow corner
proc read_cell_table {file} {
    set channel [open $file]
    gets $channel header
    if {$header ne [join {cell leakage_nw mean_delay_ps} "\t"]} { error "$file is no cell table" }
    set table [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] cell leakage delay
        dict set table $cell [list $leakage $delay]
    }
    close $channel
    return $table
}

# Cells whose three flavours have equal geometry
proc read_variant_table {file} {
    set channel [open $file]
    gets $channel header
    if {$header ne [join {cell flavours geometry} "\t"]} { error "$file is no variant table" }
    set equal [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] cell flavours geometry
        if {$geometry eq "equal"} { dict set equal $cell 1 }
    }
    close $channel
    return $equal
}

# Swaps so far, as instance, master before and master now
proc read_swaps {file} {
    set swaps [dict create]
    if {![file exists $file]} { return $swaps }
    set channel [open $file]
    gets $channel header
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] name was now round
        dict set swaps $name [list $was $now $round]
    }
    close $channel
    return $swaps
}

proc write_swaps {file swaps} {
    set channel [open $file w]
    puts $channel [join {instance start_master master round} "\t"]
    dict for {name entry} $swaps { puts $channel [join [list $name {*}$entry] "\t"] }
    close $channel
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Cells on the worst path to an endpoint, and the cells whose flavour can
# move it: those in the fan-in cone of the path's cells up to a depth, since
# the timer carries a driver's slew forward through the cells behind it, and
# the loads on every net of that cone, whose pin capacitance sets a driver's
# delay and slew.
proc path_cells {pin delay depth} {
    set on_path [dict create]
    set path_end [lindex [find_timing_paths -to [endpoint_of $pin] -path_delay $delay -group_path_count 1] 0]
    if {$path_end eq ""} { return [list {} {}] }
    set level {}
    foreach point [get_property $path_end points] {
        set inst [instance_of [get_property $point pin]]
        if {$inst ne ""} {
            dict set on_path [get_full_name $inst] 1
            lappend level $inst
        }
    }
    set near [dict create]
    for {set step 0} {$step < $depth && [llength $level]} {incr step} {
        set next {}
        foreach inst $level {
            foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $input]
                if {$net eq ""} continue
                foreach net_pin [get_pins -quiet -of_objects $net] {
                    set other [get_property $net_pin instance]
                    set name [get_full_name $other]
                    if {[dict exists $near $name]} continue
                    dict set near $name [expr {$step + 1}]
                    if {[get_property $net_pin direction] eq "output"} { lappend next $other }
                }
            }
        }
        set level $next
    }
    list [dict keys $on_path] $near
}

# Returns a swapped cell to its start master. A cell taken back for hold is
# not offered again in a later round.
proc revert_swap {name {reject 1}} {
    upvar #0 swaps swaps rejected rejected
    lassign [dict get $swaps $name] was
    replace_cell [get_cells $name] [get_lib_cells */$was]
    dict unset swaps $name
    if {$reject} { dict set rejected $name 1 }
}

proc read_rejected {file} {
    set rejected [dict create]
    if {[file exists $file]} {
        set channel [open $file]
        foreach name [split [string trim [read $channel]] "\n"] { dict set rejected $name 1 }
        close $channel
    }
    return $rejected
}

proc write_rejected {file rejected} {
    set channel [open $file w]
    puts $channel [join [dict keys $rejected] "\n"]
    close $channel
}

# The pin or output port of an endpoint name
proc endpoint_of {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports $name] }
    return $object
}

# The instance of a pin, or nothing for a port
proc instance_of {pin} {
    if {[catch {get_property $pin instance} inst]} { return "" }
    return $inst
}

# Registers on the clock leaf net of an endpoint's register. A swapped
# register has another clock pin capacitance, which moves the clock arrival
# at its neighbours on the same leaf.
proc clock_siblings {pin} {
    set names {}
    set inst [instance_of [endpoint_of $pin]]
    if {$inst eq ""} { return $names }
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
            lappend names [get_full_name [instance_of $load]]
        }
    }
    return $names
}
