# ------------------------------------------------------------------------------
# csf_func.sdc
# Functional mode constraints of csf
# ------------------------------------------------------------------------------

# The block's core clock period. The speed grade's constraints set it before
# they read this file.
if {![info exists core_period]} { set core_period 1000 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The register clock is the core clock passed by the register clock gate, whose
# enable toggles every core cycle. It rises on every second core rising edge and
# stays high for half a core period.
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clock_reset.u_gate_reg.u_cell/GCLK]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_reg]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x32 fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {fakeram7_256x32 fakeregfile_32x46}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set sample_in  [get_ports {in_valid in_i* in_q*}]
set sample_out [get_ports {out_valid out_i* out_q* out_set*}]
set axi_in     [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                           s_axi_rvalid s_axi_rdata* s_axi_rresp* reg_clk_phase}]
set loop_in    [get_ports {gl_switch_ack gl_gain_req sym_strobe}]
set loop_out   [get_ports {gl_switch_req gl_gain_ack}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $sample_out
set_load 5  [concat $axi_out $loop_out [get_ports scan_out*]]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# West, sample input
set_input_delay  {*}$core_edge -max 400 $sample_in
set_input_delay  {*}$core_edge -min 0   $sample_in

# East, sample output
set_output_delay {*}$core_edge -max 500 $sample_out
set_output_delay {*}$core_edge -min 0   $sample_out

# North, register port
set_input_delay  {*}$reg_edge -max 1000 $axi_in
set_input_delay  {*}$reg_edge -min 0    $axi_in
set_output_delay {*}$reg_edge -max 1000 $axi_out
set_output_delay {*}$reg_edge -min 0    $axi_out

# A core-clock register outside must see reg_clk_phase change in the first core
# cycle after the register clock edge, so it is also held to a core-clock budget.
set_output_delay {*}$core_edge -max 500 -add_delay [get_ports reg_clk_phase]

# North, gain loop and symbol strobe
set_input_delay  {*}$core_edge -max 550 $loop_in
set_input_delay  {*}$core_edge -min 0   $loop_in
set_output_delay {*}$core_edge -max 550 $loop_out
set_output_delay {*}$core_edge -min 0   $loop_out

# South, scan ports at 40% of the period, idle in this mode
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0            [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0            [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the reset synchronizers.
# Their assertion is bounded to one core period, and the hold check is dropped
# because the synchronizer releases the reset on its own clock.
set reset_in [get_ports {rst_core_n rst_reg_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
