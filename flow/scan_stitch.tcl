# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_design_db $build_dir/3_global_place/csf.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spare flops take their clocks before they join the chains.
if {$spare_cells} {
    source flow/spares.tcl
    clock_spares
}

# ------------------------------------------------------------------------------
# Scan flops by place
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops" }

# Rows of the serpentine within a half strip, in database units
set band [expr {round(2.16 * $dbu)}]

proc serpentine {flops upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set row [expr {$y / $::band}]
        set across [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $across $flop]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    if {!$upward} { set order [lreverse $order] }
    lmap entry $order { lindex $entry 2 }
}

# The flops are cut into strips of equal count from west to east, one a chain.
# Each chain runs north along the west half of its strip and back south along
# the east half, so that both of its ends lie near the scan pins on the south
# edge.
set by_x [lsort -integer -index 1 $flops]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size  [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set strip [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size
    set middle [expr {$size / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$middle - 1}]] 1] \
                      [serpentine [lrange $strip $middle end] 0]]
    set names [lmap flop $order { lindex $flop 0 }]

    # A chain must not end on a flop of the reset logic, since the crossing
    # check reads the scan output as leaving the synchronizer.
    for {set last [expr {$size - 1}]} {$last >= 0} {incr last -1} {
        if {![regexp $chain_end_pattern [lindex $names $last]]} break
    }
    if {$last < 0} { error "chain $chain holds only reset flops" }
    set end [lindex $names $last]
    set names [concat [lreplace $names $last $last] [list $end]]
    set chain_flops($chain) $names
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low through a buffer, which goes once the
# port is taken off its net.
proc take_port {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]] &&
            [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        break
    }
}

set list_file [open $build_dir/3_scan_stitch/scan_chains.tsv w]
puts $list_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set position 0
    foreach name $chain_flops($chain) {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        puts $list_file "$chain\t$position\t[string map {\\ {}} $name]"
        incr position
    }
    take_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    puts "chain $chain: [llength $chain_flops($chain)] flops, ends on [lindex $chain_flops($chain) end]"
}
close $list_file

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/3_scan_stitch/csf.odb
