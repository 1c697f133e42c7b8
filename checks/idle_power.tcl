# ------------------------------------------------------------------------------
# idle_power.tcl
# Idle against full-load standard-cell power
# ------------------------------------------------------------------------------

source checks/load_design.tcl

set limit_pct 15.0

# Every connected output pin and every input port must take its activity from
# the simulation. A spare cell's output is left out only where its net has no
# load but scan inputs, because a metal-only ECO can put any spare to use. The
# connection is read from the database, since the timer returns a net named
# NULL for an unconnected pin.
set drivers [llength [all_inputs]]
set spare_outputs {}
set spares_left_out 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[string match spare_* [get_full_name $pin]]} {
        set loads 0
        if {$net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { incr loads }
            }
        }
        if {!$loads} {
            incr spares_left_out
            continue
        }
        lappend spare_outputs $pin
    }
    if {$net ne "NULL"} { incr drivers }
}
puts "spare outputs: [llength $spare_outputs] counted, $spares_left_out left out"

# ------------------------------------------------------------------------------
# Cell sets
# ------------------------------------------------------------------------------

# Standard cells by threshold voltage, from the master's suffix. Taps and fill
# draw nothing and are left out.
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend block_masters [$master getName] }
    }
}
set vt_cells [dict create RVT {} LVT {} SLVT {}]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $block_masters} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} { error "no threshold voltage in $master" }
    dict lappend vt_cells [dict get {R RVT L LVT SL SLVT} $suffix] $cell
}

# The register file's flops on the register clock and the buffers of that
# clock's tree
set reg_domain [get_cells -of_objects [all_registers -clock clk_reg -clock_pins]]
set nets [list [[[ord::get_db_block] findITerm u_clock_reset.u_gate_reg.u_cell/GCLK] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            lappend reg_domain [get_cells [$inst getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
}

# ------------------------------------------------------------------------------
# Power of one window
# ------------------------------------------------------------------------------

# Sums the internal, switching, leakage and total power of a set of cells in
# watts
proc set_power {cells} {
    set sums {0.0 0.0 0.0 0.0}
    set scene [sta::cmd_scene]
    foreach cell $cells {
        set values [sta::instance_power $cell $scene]
        if {[llength $values] != 4} { error "no power for [get_full_name $cell]" }
        set sums [lmap sum $sums value $values { expr {$sum + $value} }]
    }
    return $sums
}

# Returns the window's figures as a dictionary of milliwatts
proc window_power {saif} {
    read_saif -scope csf_tb/dut [need_file $saif]
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
        error "no annotation count after reading $saif"
    }
    if {$annotated < 0.99 * $::drivers} {
        error "$saif annotates $annotated of $::drivers driver pins"
    }

    # The allowance above would hide the few spares that an ECO connects, so
    # each counted spare output must be annotated.
    set missing {}
    foreach pin $::spare_outputs {
        if {[lindex [get_property $pin activity] 2] ne "saif"} { lappend missing [get_full_name $pin] }
    }
    if {[llength $missing]} {
        error "$saif annotates no activity on [llength $missing] of [llength $::spare_outputs] counted spare\
               outputs: [lrange $missing 0 4]"
    }

    set figures [dict create annotated $annotated]
    with_output_to_variable report { report_power -digits 9 }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> \
                  internal switching leakage total]} {
            error "no $group row in the power report of $saif"
        }
        foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
            if {![string is double -strict $value]} { error "unparsed $group row for $saif" }
            dict set figures $group $key [expr {1e3 * $value}]
        }
    }
    foreach key {internal switching leakage total} {
        dict set figures Cells $key [expr {[dict get $figures Total $key] - [dict get $figures Macro $key] \
                                           - [dict get $figures Pad $key]}]
    }
    dict for {vt cells} $::vt_cells {
        lassign [set_power $cells] internal switching leakage total
        dict set figures $vt leakage [expr {1e3 * $leakage}]
        dict set figures $vt total   [expr {1e3 * $total}]
    }
    lassign [set_power $::reg_domain] internal switching leakage total
    dict set figures RegisterClock total [expr {1e3 * $total}]
    return $figures
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set load [window_power [need_env LOAD_SAIF]]
set idle [window_power [need_env IDLE_SAIF]]
set load_mw [dict get $load Cells total]
set idle_mw [dict get $idle Cells total]
if {$load_mw <= 0} { error "no load power" }

set report [open [need_env CHECK_REPORT] w]
puts $report "Standard-cell power at the $check_corner corner, in mW"
puts $report ""
puts $report [format "%-28s %10s %10s" Part Load Idle]
foreach group {Sequential Clock Combinational} {
    foreach key {internal switching leakage} {
        puts $report [format "%-28s %10.4f %10.4f" "$group $key" \
                          [dict get $load $group $key] [dict get $idle $group $key]]
    }
}
puts $report [format "%-28s %10.4f %10.4f" "Leakage, all cells" \
                  [dict get $load Cells leakage] [dict get $idle Cells leakage]]
foreach vt {RVT LVT SLVT} {
    puts $report [format "%-28s %10.4f %10.4f" "$vt cells, all" [dict get $load $vt total] [dict get $idle $vt total]]
    puts $report [format "%-28s %10.4f %10.4f" "$vt cells, leakage" \
                      [dict get $load $vt leakage] [dict get $idle $vt leakage]]
}
puts $report [format "%-28s %10.4f %10.4f" "Register clock domain" \
                  [dict get $load RegisterClock total] [dict get $idle RegisterClock total]]
puts $report [format "%-28s %10.4f %10.4f" "Standard cells" $load_mw $idle_mw]
puts $report [format "%-28s %10.4f %10.4f" "SRAMs" [dict get $load Macro total] [dict get $idle Macro total]]
puts $report [format "%-28s %10d %10d" "Driver pins annotated" [dict get $load annotated] [dict get $idle annotated]]
puts $report ""
puts $report "$drivers driver pins counted, with [llength $spare_outputs] spare outputs, and $spares_left_out spare outputs left out"

set idle_pct [expr {100.0 * $idle_mw / $load_mw}]
set verdict [expr {$idle_pct <= $limit_pct ? "PASS" : "FAIL"}]
set line [format "FIGURE idle_power_%s_pct %.1f limit %.0f %s (idle %.3f mW, load %.3f mW, leakage %.3f mW idle, %s clocks, %s parasitics, %s)" \
              $check_corner $idle_pct $limit_pct $verdict $idle_mw $load_mw [dict get $idle Cells leakage] \
              $check_clocks $parasitics $check_def]
puts $report ""
puts $report $line
close $report
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
