# ------------------------------------------------------------------------------
# settings.tcl
# Layout settings of csf by stage
# ------------------------------------------------------------------------------

set design      csf
set build_dir   build/csf
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [list $platform/lef/fakeram7_256x32.lef \
                      $platform/lef/fakeregfile_32x46.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_32x46.lib

# The SRAMs have a typical view only, which serves both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib.gz
    }
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_32x46.lib

# The functional constraints are the block's, or those of the product that
# FUNC_SDC names, which read the block's with another clock period.
set func_sdc    [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "flow/csf_func.sdc"}]
set shift_sdc   flow/csf_shift.sdc

# Cells kept out of the layout, as in synthesis. The small and delay cells
# congest the ASAP7 rows, and every flop must stay a scan flop. Clock gates
# come from the RTL and synthesis alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core was sized from the first synthesis at 54% utilization and is frozen
# here in micrometres. Clear both figures to size it from the netlist again.
set core_utilization   0.54
set core_aspect        1.5
set core_margin        1.08

# Tap columns of each filter path: four in csf, three in the derivative csf_c3
set tap_columns        [expr {[info exists ::env(COLUMNS)] ? $::env(COLUMNS) : 4}]
switch -- $tap_columns {
    4       { set core_width 168.48; set core_height 113.40 }
    3       { set core_width 152.28; set core_height 100.44 }
    default { error "no outline for $tap_columns columns" }
}

set site               asap7sc7p5t
set row_height         0.270
set site_width         0.054

# Macro clusters, west to east by column
set cluster_channel    16.20
set south_gap          5.40
set east_zone          15.12
set macro_halo_x       1.08
set macro_halo_y       0.54
set narrow_channel     14.0

# Instance names of the macros, found by master and hierarchical name
# The database keeps the bus brackets of generate blocks escaped.
set macro_pattern      {^u_path([01])\.g_column\\?\[([0-9]+)\\?\]\.u_column\.u_(coef|front|mirror)_ram\.u_macro$}
set coef_master        fakeram7_256x32
set history_master     fakeregfile_32x46

# Pin sides
set west_pins          {in_valid in_i* in_q*}
set east_pins          {out_valid out_i* out_q* out_set*}
set north_pins         {s_axi_* reg_clk_phase gl_* sym_strobe}
set south_pins         {clk_core rst_core_n rst_reg_n test_mode scan_*}
set pin_layer_h        M4
set pin_layer_v        M5

# A product that replaces the block copies the block's pins from its layout.
set pin_def            [expr {[info exists ::env(PIN_DEF)] ? $::env(PIN_DEF) : ""}]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Islands of spare cells for fixes in the metal layers, set by the derivative
# (SPARE_CELLS=1). The mix, flavour, count and places follow the spare-cell
# plan of the derivative's README.
set spare_cells        [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"}]
set spare_prefix       spare_
set spare_vt           R
set spare_mix          {INVx1 3 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XNOR2x1 1 BUFx2 1}
set spare_flop         SDFHx1
set spare_flops        2
set spare_tie          TIELOx1
set spare_tie_fanout   10
set spare_west         {3 4}
set spare_east         {1 4}
set spare_channel      2
set spare_reach_max    22.0
set spare_clock_port   clk_core
set spare_clock_roots  u_clock_reset.u_gate_*

# Setup reserve for the spare cells: the derivative's layout keeps the
# crossfade's select, set and valid flags and the detectors' level flops this
# far inside the clock period, so that a fix in the metal layers can add a
# spare gate or two to their paths (design review, spare cells, findings P2
# and P3). It binds the flow's repair and the leakage stage, not sign-off.
set control_reserve_ps    [expr {$spare_cells ? 110.0 : 0.0}]
set control_reserve_cells {u_crossfade.*_set* u_crossfade.*_valid* u_crossfade.switch_done* u_detector_*.level*}
set control_flops      {^(u_controller|u_regs|u_crossfade|u_detector_(upper|lower)|u_clock_reset)\.|^u_path[01]\.[^g]|^u_path[01]\.g_column\\?\[[0-9]+\\?\]\.u_column\.(fetch|issue|front_out|mirror_out|multiply|operand|partial_first|partial_last|product_first|product_last|sum_out_valid|sum_ready)}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25.0

# Layer         width   spacing  pitch   offset
set grid_m5      {0.120  0.072    5.40    0.300}
set grid_m6      {0.288  0.096    5.40    0.513}
set grid_m7      {0.544  0.480    5.40    2.000}
set grid_m8      {2.000  1.200    6.40    1.000}
set grid_m9      {2.000  1.200    6.40    1.000}

# Each history macro draws 4 to 5 mA at the workload, so the grid over the
# SRAMs is denser than the core's down to M4, with M6 straps of its own that
# reach the M7 straps above the macro.
set grid_mac_m5  {0.216  0.072    1.08    0.300}
set grid_mac_m6  {0.288  0.096    2.16    0.513}

# Via cut pitches that keep the ASAP7 deck's via spacing
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains        8
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Registers with an asynchronous reset stay off the chains, since no scan
# flop has one: the reset synchronizers and, in the derivative, the register
# that holds the register port's handshake outputs low in reset.
set sync_pattern       {^u_clock_reset\.(u_sync_|port_open)}
set chain_end_pattern  {^u_clock_reset\.}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set root_gate_pattern  {^u_clock_reset\.u_gate_[a-z0-9]+\.u_cell$}
set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.66
set placed_util_max    0.70

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

set clock_root_cell    BUFx12f_ASAP7_75t_L
set clock_cells        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin       5
set hold_margin        5
set hold_buffer_pct    10

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

set route_adjustment   0.25
set route_layers       {M2 M7}
set fill_cells         {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set extraction_rules   $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Supply feeds for the drop analysis
# ------------------------------------------------------------------------------

set bump_pitch         50.0
set bump_pad           16.0
set feed_layer         M9
set feed_step          4.0
set product            [expr {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne "" ? $::env(PRODUCT) :
                              ($tap_columns == 4 ? "csf" : "csf_c$tap_columns")}]
set power_feed_file    signoff/$product.power.toml

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

proc read_views {} {
    foreach lib $::slow_libs { read_liberty $lib }
    set_dont_use $::dont_use_cells
}

proc read_design_db {file} {
    read_views
    read_db $file
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# both.
proc read_corner_views {} {
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    set_dont_use $::dont_use_cells
}

proc read_corner_db {file} {
    read_corner_views
    read_db $file
}

# The platform gives M8 and M9 no resistance. The extraction rules' values are
# set so that a drop analysis of the grid can run.
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# A constraint that matches nothing is only a warning to the timer, so the
# flow stops on it here.
proc read_func_sdc {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    with_output_to_variable messages { read_sdc $::func_sdc }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages unmatched]} {
        error "$::func_sdc: $unmatched"
    }
    apply_control_reserve
}

# Paths into the reserved flops must end the reserve ahead of the clock edge.
# The constraint counts the clock latencies as the period does.
proc apply_control_reserve {} {
    if {$::control_reserve_ps <= 0} return
    set pins {}
    foreach pattern $::control_reserve_cells {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} { error "control reserve: no cell matches $pattern" }
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
            }
        }
    }
    set period [get_property [get_clocks clk_core] period]
    set_max_delay [expr {$period - $::control_reserve_ps}] -to $pins
    puts "control reserve: [llength $pins] endpoints at [expr {$period - $::control_reserve_ps}] ps"
}
