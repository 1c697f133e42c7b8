# ------------------------------------------------------------------------------
# spares.tcl
# Islands of spare cells for fixes in the metal layers
# ------------------------------------------------------------------------------

# The floorplan places the islands once the taps and grid stand, and the scan
# stage gives each spare flop its clock. Every spare is fixed, and the gates,
# tie cells and tie nets are marked don't-touch, so that placement, repair,
# the clock tree, the post-route ECO and the swap stage leave them where and
# as they are.

proc spare_um  {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ------------------------------------------------------------------------------
# Island centres by query
# ------------------------------------------------------------------------------

# Returns {name zone x y} for each island, in micrometres. The zones come from
# the placed macros: the west and east zones beside the macro rows, the
# channels between a row's macros, and the band between the rows.
proc spare_islands {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set llx [spare_um [$core xMin]]
    set lly [spare_um [$core yMin]]
    set urx [spare_um [$core xMax]]
    set ury [spare_um [$core yMax]]

    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set entry [list [spare_um [$box xMin]] [spare_um [$box xMax]] [spare_um [$box yMin]] [spare_um [$box yMax]]]
        if {[$box yMin] == [$core yMin]} { lappend south $entry }
        if {[$box yMax] == [$core yMax]} { lappend north $entry }
    }
    if {![llength $south] || ![llength $north]} { error "spares: no macro rows on the core's edges" }

    set rows_west  [expr {min([lindex [lsort -real -index 0 $south] 0 0], [lindex [lsort -real -index 0 $north] 0 0])}]
    set rows_east  [expr {max([lindex [lsort -real -index 1 $south] end 1], [lindex [lsort -real -index 1 $north] end 1])}]
    set south_top  [lindex [lsort -real -index 3 $south] end 3]
    set north_foot [lindex [lsort -real -index 2 $north] 0 2]

    set islands {}
    lassign $::spare_west columns rows
    set west_end [expr {$rows_west - $::macro_halo_x}]
    for {set c 0} {$c < $columns} {incr c} {
        for {set r 0} {$r < $rows} {incr r} {
            lappend islands [list w$c$r west \
                [expr {$llx + ($c + 0.5) * ($west_end - $llx) / $columns}] \
                [expr {$lly + ($r + 0.5) * ($ury - $lly) / $rows}]]
        }
    }
    lassign $::spare_east columns rows
    set east_start [expr {$rows_east + $::macro_halo_x}]
    for {set c 0} {$c < $columns} {incr c} {
        for {set r 0} {$r < $rows} {incr r} {
            lappend islands [list e$c$r east \
                [expr {$east_start + ($c + 0.5) * ($urx - $east_start) / $columns}] \
                [expr {$lly + ($r + 0.5) * ($ury - $lly) / $rows}]]
        }
    }

    # A channel is a gap of a macro row at least as wide as a tapped channel.
    foreach {label row low high} [list n $north $north_foot $ury s $south $lly $south_top] {
        set boxes [lsort -real -index 0 $row]
        set number 0
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set left  [lindex $boxes [expr {$i - 1}] 1]
            set right [lindex $boxes $i 0]
            if {$right - $left < $::narrow_channel} continue
            for {set k 0} {$k < $::spare_channel} {incr k} {
                lappend islands [list $label$number$k channel [expr {($left + $right) / 2}] \
                    [expr {$low + ($k + 0.5) * ($high - $low) / $::spare_channel}]]
            }
            incr number
        }
    }

    # The band gets an island at each end of the macro rows and at each
    # boundary between clusters, which the coefficient macros mark.
    set clusters 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::coef_master} continue
        if {[[$inst getBBox] yMax] == [$core yMax]} { incr clusters }
    }
    if {$clusters == 0} { error "spares: no coefficient macros in the north row" }
    set band_y [expr {($south_top + $north_foot) / 2}]
    for {set k 0} {$k <= $clusters} {incr k} {
        lappend islands [list b$k band [expr {$rows_west + $k * ($rows_east - $rows_west) / $clusters}] $band_y]
    }
    return $islands
}

# The cells of one island, in the order they are laid: the gates, the flops,
# and then a tie cell for each group of inputs.
proc spare_masters {} {
    set masters {}
    dict for {cell count} $::spare_mix {
        for {set i 0} {$i < $count} {incr i} { lappend masters ${cell}_ASAP7_75t_$::spare_vt }
    }
    for {set i 0} {$i < $::spare_flops} {incr i} { lappend masters ${::spare_flop}_ASAP7_75t_$::spare_vt }
    return $masters
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Free intervals of a row, in database units, after the cells already in it
proc spare_free {row} {
    set block [ord::get_db_block]
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set ibox [$inst getBBox]
        if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
        if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
        lappend taken [list [$ibox xMin] [$ibox xMax]]
    }
    return [lsort -integer -index 0 $taken]
}

# Lays the masters along the row from x, skipping taken sites, and returns the
# x after the last one, or "" if the row runs out.
proc spare_lay {row x insts} {
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
    set taken [spare_free $row]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        while 1 {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} { return "" }
            set clash 0
            foreach interval $taken {
                lassign $interval a b
                if {$x < $b && $a < $x + $width} {
                    set x [expr {[$box xMin] + int(ceil(double($b - [$box xMin]) / $step)) * $step}]
                    set clash 1
                    break
                }
            }
            if {!$clash} break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $x
}

# Rows that hold the centre's x, nearest first
proc spare_rows {x y} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }
}

proc place_spares {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set table [open $::build_dir/2_floorplan/spares.tsv w]
    puts $table "island\tzone\tx_um\ty_um\tcells"
    set total 0
    foreach island [spare_islands] {
        lassign $island name zone x y
        set insts {}
        set inputs {}
        set index 0
        foreach master_name [spare_masters] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master "$::spare_prefix${name}_$index"]
            incr index
            lappend insts $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                if {$pin eq "SE"} { $iterm connect $scan_en; continue }
                if {$pin eq "SI"} continue
                lappend inputs $iterm
            }
        }
        set tie_master [$db findMaster ${::spare_tie}_ASAP7_75t_$::spare_vt]
        set tie_nets {}
        set groups [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
        # The tie nets are named apart from their cells, since a netlist
        # cannot hold a net and a cell of one name.
        for {set g 0} {$g < $groups} {incr g} {
            set tie [odb::dbInst_create $block $tie_master "$::spare_prefix${name}_tie$g"]
            set net [odb::dbNet_create $block "$::spare_prefix${name}_low$g"]
            foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
            foreach iterm [lrange $inputs [expr {$g * $::spare_tie_fanout}] \
                               [expr {($g + 1) * $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend insts $tie
            lappend tie_nets $net
        }

        # Half the island in the nearest row and half in the next one that has
        # room, each half centred on the island's x.
        set half [expr {([llength $insts] + 1) / 2}]
        set parts [list [lrange $insts 0 [expr {$half - 1}]] [lrange $insts $half end]]
        set x_dbu [spare_dbu $x]
        set used {}
        foreach part $parts {
            set width 0
            foreach inst $part { incr width [[$inst getMaster] getWidth] }
            set laid 0
            foreach row [spare_rows $x_dbu [spare_dbu $y]] {
                if {$row in $used} continue
                if {[spare_lay $row [expr {$x_dbu - $width / 2}] $part] ne ""} {
                    lappend used $row
                    set laid 1
                    break
                }
            }
            if {!$laid} { error "spares: island $name does not fit" }
        }
        # The flops stay free of don't-touch, which would keep scan_en and
        # the scan inputs from their buffers. Their masters are held by the
        # placement check instead.
        foreach inst $insts {
            if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        }
        foreach net $tie_nets { $net setDoNotTouch 1 }
        puts $table [format "%s\t%s\t%.2f\t%.2f\t%d" $name $zone $x $y [llength $insts]]
        incr total [llength $insts]
    }
    close $table
    global_connect
    puts "spare cells: $total in [llength [spare_islands]] islands"
}

# ------------------------------------------------------------------------------
# Clocks of the spare flops
# ------------------------------------------------------------------------------

# Each spare flop takes the clock net of the nearest flop that sits on the
# ungated branch or directly behind one of the root gates, so that it serves
# the branch of the logic around its island. A spare flop is then never held
# by a function enable that synthesis derived for unrelated registers, those
# near the controller, register file and detectors run on the ungated clock or
# the register clock, and those among the paths stop with their path's root
# gate when the block is idle.
proc clock_spares {} {
    set block [ord::get_db_block]
    set clock_port [$block findBTerm $::spare_clock_port]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "spares: no net on $::spare_clock_port" }
    set nets [list [$clock_port getNet]]
    foreach inst [$block getInsts] {
        if {![string match $::spare_clock_roots [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    if {[llength $nets] < 2} { error "spares: no root gate matches $::spare_clock_roots" }
    set leaves {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [string match $::spare_prefix* [$inst getName]]} continue
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            lassign [$inst getLocation] fx fy
            lappend leaves [list $fx $fy $net]
        }
    }
    if {![llength $leaves]} { error "spares: no flop on the ungated branch or behind a root gate" }
    set count 0
    set by_net [dict create]
    foreach inst [$block getInsts] {
        if {![string match $::spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set best ""
        foreach entry $leaves {
            lassign $entry fx fy net
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        set net [lindex $best 1]
        [$inst findITerm CLK] connect $net
        dict incr by_net [$net getName]
        incr count
    }
    puts "spare flops clocked: $count"
    dict for {name number} $by_net { puts "  $name: $number" }
}
