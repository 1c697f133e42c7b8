# ------------------------------------------------------------------------------
# load_design.tcl
# Layout, views, constraints and parasitics for the checks
# ------------------------------------------------------------------------------

source flow/settings.tcl

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} { error "missing $path" }
    return $path
}

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------

set check_def    [need_file [need_env CHECK_DEF]]
set check_corner [need_env CHECK_CORNER]
set check_clocks [need_env CHECK_CLOCKS]

set corner_key [dict get {slow SS fast FF typical TT} $check_corner]
# Where the kit ships two views of a group, the earlier one is read, as in the
# layout settings.
set corner_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_key}_nldm_*.lib.gz]]
        if {![llength $found]} { error "no $group $vt library at $corner_key" }
        lappend corner_libs [lindex $found 0]
    }
    lappend corner_libs [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_key}_nldm_220123.lib]
}

# The SRAMs have one view, which serves every corner.
lappend corner_libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_32x46.lib

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_def $check_def

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

if {$check_clocks ni {ideal propagated}} { error "CHECK_CLOCKS is $check_clocks" }
set ::clock_tree_built [expr {$check_clocks eq "propagated"}]
read_sdc $func_sdc
set_parasitics

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [need_file $::env(CHECK_SPEF)]
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# Internal clock latency of each SRAM, which its abstract view does not carry
array set internal_latency {fakeram7_256x32 70.0 fakeregfile_32x46 40.0}

# Returns {pin clock master arrival_ps internal_ps} for every register and SRAM
# clock pin. With ideal clocks every arrival is zero, because the timer's own
# figure for an untreed net is the delay of one net with thousands of sinks.
proc clock_pin_table {} {
    set reg_pins {}
    foreach pin [all_registers -clock clk_reg -clock_pins] {
        dict set reg_pins [get_full_name $pin] 1
    }
    set table {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name   [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[info exists ::internal_latency($master)]} continue
        set clock [expr {[dict exists $reg_pins $name] ? "clk_reg" : "clk_core"}]
        lappend table [list $name $clock $master [pin_arrival $pin] 0.0]
    }
    foreach master [array names ::internal_latency] {
        foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
            foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
                set name [get_full_name $pin]
                if {[dict exists $reg_pins $name]} { error "$name is on clk_reg" }
                lappend table [list $name clk_core $master [pin_arrival $pin] $::internal_latency($master)]
            }
        }
    }
    if {![llength $table]} { error "no register clock pins found" }
    return $table
}

proc pin_arrival {pin} {
    if {$::check_clocks eq "ideal"} { return 0.0 }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return $arrival
}
