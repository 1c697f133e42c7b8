# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, power grid, taps and scan flops
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_views
read_verilog $build_dir/1_synth/csf.v
link_design $design
read_func_sdc
set_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core height is an odd number of four-row steps. The macros flush with
# the north edge then have their pins on the M4 tracks, as the flipped ones
# on the south edge do.
if {$core_width eq "" || $core_height eq ""} {
    set step        [expr {4 * $row_height}]
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$step + [snap [expr {$core_height - $step}] [expr {2 * $step}]]}]
    set core_width  [snap [expr {$core_area / $core_height}] [expr {20 * $site_width}]]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $build_dir/2_floorplan/outline.txt w]
puts $outline [format "%-18s %10.1f" cell_area_um2  $cell_area]
puts $outline [format "%-18s %10.1f" macro_area_um2 $macro_area]
puts $outline [format "%-18s %10.3f" core_width_um  $core_width]
puts $outline [format "%-18s %10.3f" core_height_um $core_height]
puts $outline [format "%-18s %10.3f" utilization \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set columns 0
foreach inst [$block getInsts] {
    if {![regexp $macro_pattern [$inst getName] -> path column kind]} continue
    set master [[$inst getMaster] getName]
    if {($kind eq "coef" && $master ne $coef_master) ||
        ($kind ne "coef" && $master ne $history_master)} {
        error "[$inst getName] is a $master"
    }
    set macro($path,$column,$kind) [$inst getName]
    set columns [expr {max($columns, $column + 1)}]
}
foreach path {0 1} {
    for {set column 0} {$column < $columns} {incr column} {
        foreach kind {coef front mirror} {
            if {![info exists macro($path,$column,$kind)]} { error "no $kind macro in path $path column $column" }
        }
    }
}

set coef    [[$block findInst $macro(0,0,coef)] getMaster]
set history [[$block findInst $macro(0,0,front)] getMaster]
set coef_w  [um [$coef getWidth]]
set coef_h  [um [$coef getHeight]]
set hist_w  [um [$history getWidth]]
set hist_h  [um [$history getHeight]]

# Each cluster holds the history stack, the channel and the coefficient macro.
# The pins of all three face the channel. The south row is the north row turned
# by 180 degrees, so its coefficient macro stands west of the channel.
set cluster_w [expr {$hist_w + $cluster_channel + $coef_w}]
set core_llx  $core_margin
set core_lly  $core_margin
set core_urx  [expr {$core_margin + $core_width}]
set core_ury  [expr {$core_margin + $core_height}]
set half      [expr {$columns / 2}]

# With an even column count the south row splits at its middle, and the clock
# enters through a gap between two clusters. With an odd count a cluster stands
# at the middle, so the clock enters through that cluster's channel instead,
# and the row has no gap.
if {$columns % 2 == 0} {
    set gap_width $south_gap
    set gap_after $half
} else {
    set gap_width 0.0
    set gap_after $columns
}
set row_start [snap [expr {$core_urx - $east_zone - $gap_width - $columns * $cluster_w}] $site_width]

proc put_macro {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

for {set column 0} {$column < $columns} {incr column} {
    set north_x [expr {$row_start + $column * $cluster_w}]
    put_macro $macro(0,$column,front)  $north_x [expr {$core_ury - $hist_h}] MY
    put_macro $macro(0,$column,mirror) $north_x [expr {$core_ury - 2 * $hist_h}] MY
    put_macro $macro(0,$column,coef) [expr {$north_x + $hist_w + $cluster_channel}] \
        [expr {$core_ury - $coef_h}] R0

    set south_x [expr {$row_start + $column * $cluster_w + ($column >= $gap_after ? $gap_width : 0)}]
    put_macro $macro(1,$column,coef) $south_x $core_lly R180
    set stack_x [expr {$south_x + $coef_w + $cluster_channel}]
    put_macro $macro(1,$column,front)  $stack_x $core_lly MX
    put_macro $macro(1,$column,mirror) $stack_x [expr {$core_lly + $hist_h}] MX
}
if {$columns % 2 == 0} {
    set gap_llx [expr {$row_start + $half * $cluster_w}]
    set gap_urx [expr {$gap_llx + $south_gap}]
} else {
    set gap_llx [expr {$row_start + $half * $cluster_w + $coef_w}]
    set gap_urx [expr {$gap_llx + $cluster_channel}]
}

set core_box [$block getCoreArea]
set placed_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "[$inst getName] overlaps another macro"
        }
    }
    lappend placed_boxes $box
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Any channel under 14 um beside a macro is closed to cells, because its rows
# would get no tap. The south gap is one of them and carries the clock.
proc block_narrow_gaps {row_macros y1 y2} {
    set edges [list $::core_llx]
    foreach box [lsort -real -index 0 $row_macros] {
        lassign $box llx urx
        set previous [lindex $edges end]
        if {$llx - $previous > 0.001 && $llx - $previous < $::narrow_channel} {
            odb::dbBlockage_create $::block [dbu $previous] [dbu $y1] [dbu $llx] [dbu $y2]
        }
        lappend edges $urx
    }
    set previous [lindex $edges end]
    if {$::core_urx - $previous > 0.001 && $::core_urx - $previous < $::narrow_channel} {
        odb::dbBlockage_create $::block [dbu $previous] [dbu $y1] [dbu $::core_urx] [dbu $y2]
    }
}

foreach path {0 1} {
    set boxes {}
    for {set column 0} {$column < $columns} {incr column} {
        foreach kind {coef front} {
            set box [[$block findInst $macro($path,$column,$kind)] getBBox]
            lappend boxes [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
    if {$path == 0} {
        block_narrow_gaps $boxes [expr {$core_ury - $coef_h}] $core_ury
    } else {
        block_narrow_gaps $boxes $core_lly [expr {$core_lly + $coef_h}]
    }
}

# Rows are cut at the keep-outs as they are at macros, so that no tap or end
# cap lands inside one.
proc cut_rows_at {blockage} {
    set box [$blockage getBBox]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
        if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set site    [$row getSite]
        set step    [$site getWidth]
        set name    [$row getName]
        set orient  [$row getOrient]
        set left    [expr {([$box xMin] - [$row_box xMin]) / $step}]
        set right_x [expr {[$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $step)) * $step}]
        set right   [expr {([$row_box xMax] - $right_x) / $step}]
        set y       [$row_box yMin]
        set x       [$row_box xMin]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $::block ${name}_west $site $x $y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $::block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
        }
    }
}

foreach blockage [$block getBlockages] { cut_rows_at $blockage }

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
    -row_min_width [expr {$narrow_channel - 2 * $macro_halo_x}]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer values} {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps core M5 $grid_m5
add_straps core M6 $grid_m6
add_straps core M7 $grid_m7
add_straps core M8 $grid_m8
add_straps core M9 $grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The SRAMs' supply pins are M4 bars across the macro, which M5 straps of the
# macro grid pick up. M6 straps of the same grid take them up to M7.
define_pdn_grid -name macros -macro -cells [list $coef_master $history_master] \
    -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_straps macros M5 $grid_mac_m5
add_straps macros M6 $grid_mac_m6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

# The clock enters at the middle of the south gap, or of the middle cluster's
# channel, with the resets and scan ports beside it.
set gap_middle [expr {($gap_llx + $gap_urx) / 2}]
set west_zone_end [expr {$row_start - $macro_halo_x}]

if {$pin_def eq ""} {
    place_pin -pin_name clk_core -layer $pin_layer_v -location [list $gap_middle 0] -force_to_die_boundary
    set south_names [lsearch -all -inline -not -exact [port_names $south_pins] clk_core]
    set_io_pin_constraint -pin_names [port_names $west_pins]  -region left:*
    set_io_pin_constraint -pin_names [port_names $east_pins]  -region right:*
    set_io_pin_constraint -pin_names [port_names $north_pins] \
        -region top:[expr {$core_llx + 1.0}]-$west_zone_end
    set_io_pin_constraint -pin_names $south_names \
        -region bottom:[expr {$gap_llx + 0.2}]-[expr {$gap_urx - 0.2}]
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks
} else {
    # A product that replaces the block takes its pins shape for shape from
    # the block's layout, since the pin placer follows the netlist.
    set source [open $pin_def]
    set pin_lines [split [read $source] "\n"]
    close $source
    set copied 0
    set in_pins 0
    set scale 0
    foreach line $pin_lines {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
            set scale [expr {$dbu / $def_units}]
            if {$scale * $def_units != $dbu} { error "$pin_def: $def_units units against $dbu" }
        }
        if {[regexp {^PINS } $line]} { set in_pins 1; continue }
        if {[regexp {^END PINS} $line]} break
        if {!$in_pins} continue
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set bterm [$block findBTerm $name]
            set shape {}
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
            continue
        }
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} continue
        if {$bterm eq "NULL"} continue
        if {![llength $shape]} { error "$pin_def: pin $name has no shape" }
        if {!$scale} { error "$pin_def: no units ahead of the pins" }
        lassign $shape layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {$scale * ($x + $x1)}] [expr {$scale * ($y + $y1)}] \
            [expr {$scale * ($x + $x2)}] [expr {$scale * ($y + $y2)}]
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr copied
    }
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
    if {$copied != $signal_ports} { error "$pin_def: copied $copied pins for $signal_ports signal ports" }
    puts "pins: $copied copied from $pin_def"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop but the reset synchronizers' becomes its SDFH twin, under its own
# name. The twin has more pins than the flop, so it is a new instance that takes
# over the flop's nets. The scan input stays open until the chains are stitched
# after global placement.
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
    if {[regexp $sync_pattern [$inst getName]]} continue
    if {![dict exists $scan_flop_map $base]} { error "$master has no scan twin" }
    set twin [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "scan flops: $swapped"

# Synthesis ties the test enable of the clock gates that it adds low. Each is
# taken to scan_en, so that every flop also shifts behind a leaf gate, and a
# tie cell left without loads goes.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_en} continue
    $pin disconnect
    $pin connect $scan_en
    incr retied
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts "clock gates taken to scan_en: $retied"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

if {$spare_cells} {
    source flow/spares.tcl
    place_spares
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/2_floorplan/csf.odb
