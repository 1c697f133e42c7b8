# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of csf for the slow corner
# ------------------------------------------------------------------------------

lassign $argv out_dir columns threads
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units (ps, fF), so a cell library leads and the
# macros, whose views are in ns and pF, come last.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# Cells that congest the rows
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have an SDFH twin for the scan swap after the floorplan, so
# flops with a Q output or a falling edge, latches and the scan flops
# themselves are barred. DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources [lsort [glob rtl/*.sv]]
read_rtl -top csf -parameter COLUMNS=$columns {*}$sources

# Registers are kept one to one with the RTL and store the RTL's polarity, so
# that the sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# A product closed with less room than the block asks for a late margin on
# the paths between registers, on top of the constraints' derate.
if {[info exists env(SYNTH_DERATE)] && $env(SYNTH_DERATE) ne ""} {
    set_layout_estimate -figures [list derate $env(SYNTH_DERATE)]
}
# The functional constraints are the block's, or those of the product that
# FUNC_SDC names, which read the block's from the flow folder.
set func_sdc [expr {[info exists env(FUNC_SDC)] && $env(FUNC_SDC) ne "" ? $env(FUNC_SDC) : "flow/csf_func.sdc"}]
read_sdc -read_dir /opt/signoff -read_dir flow $func_sdc

# Gates that the RTL keeps open would otherwise be folded into the clock net.
set_dont_touch [get_cells -hierarchical *u_gate_*u_cell]

# ------------------------------------------------------------------------------
# Leaf clock gates
# ------------------------------------------------------------------------------

# Registers that load under an enable get their own gate. Sixteen flops are
# what an ICGx1 drives without a tree behind it. The gate's SE pin is tied low
# here and taken to scan_en at the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 16

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/csf.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints

report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/timing.rpt
report_checks -group_path_count 5000 -slack_max 60 -format end > $out_dir/endpoints.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set count(cells) 0
set count(slvt)  0
set count(flops) 0
set count(gates) 0
set area(cells)  0.0
set area(macros) 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set area(macros) [expr {$area(macros) + [get_property $cell area]}]
        continue
    }
    incr count(cells)
    set area(cells) [expr {$area(cells) + [get_property $cell area]}]
    if {[string match *_SL $master]} { incr count(slvt) }
    if {[string match DFF* $master]} { incr count(flops) }
    if {[string match ICG* $master]} { incr count(gates) }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %10d" standard_cells   $count(cells)]
puts $summary [format "%-24s %10d" flops            $count(flops)]
puts $summary [format "%-24s %10d" clock_gates      $count(gates)]
puts $summary [format "%-24s %10d" slvt_cells       $count(slvt)]
puts $summary [format "%-24s %10.1f" slvt_pct       [expr {100.0 * $count(slvt) / $count(cells)}]]
puts $summary [format "%-24s %10.1f" cell_area_um2  $area(cells)]
puts $summary [format "%-24s %10.1f" macro_area_um2 $area(macros)]
close $summary
