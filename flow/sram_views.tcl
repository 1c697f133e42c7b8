# ------------------------------------------------------------------------------
# sram_views.tcl
# SRAM timing views with internal clock latency
# ------------------------------------------------------------------------------

# The kit's SRAM views give no clock latency inside the macro, so the tree
# builder would line the clock pins up with the flops. Run-time copies under
# the build folder add it as clock tree path arcs on each clock pin, and the
# tree then reaches the pins earlier by that much. Data timing is unchanged.
# Sign-off reads the kit's own views.

set sram_view_dir $build_dir/views
file mkdir $sram_view_dir

# Internal clock latency in ns, the views' unit
set sram_clock_pins {
    fakeram7_256x32    {clk}        0.070
    fakeregfile_32x46  {rclk wclk}  0.040
}

foreach {macro pins latency} $sram_clock_pins {
    set channel [open $lib_dir/$macro.lib]
    set text [read $channel]
    close $channel

    foreach pin $pins {
        set arcs ""
        foreach kind {max min} {
            append arcs "        timing() {\n"
            append arcs "            timing_type : ${kind}_clock_tree_path;\n"
            append arcs "            timing_sense : positive_unate;\n"
            append arcs "            cell_rise(scalar) { values (\"$latency\"); }\n"
            append arcs "            cell_fall(scalar) { values (\"$latency\"); }\n"
            append arcs "        }\n"
        }
        set anchor "pin($pin)   \{\n"
        set start [string first $anchor $text]
        if {$start < 0} { error "no clock pin $pin in the view of $macro" }
        set start [expr {$start + [string length $anchor]}]
        set text [string range $text 0 [expr {$start - 1}]]$arcs[string range $text $start end]
    }

    set copy $sram_view_dir/$macro.lib
    set channel [open $copy.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.new $copy

    foreach list {slow_libs fast_libs} {
        set $list [lmap lib [set $list] { expr {[file tail $lib] eq "$macro.lib" ? $copy : $lib} }]
    }
}
