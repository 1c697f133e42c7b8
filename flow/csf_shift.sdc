# ------------------------------------------------------------------------------
# csf_shift.sdc
# Scan shift mode constraints of csf
# ------------------------------------------------------------------------------

set shift_period 10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $shift_period [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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

# Every flop shifts, and every clock gate passes the core clock through its
# test enable, so the register clock is not defined in this mode.
set_case_analysis 1 [get_ports scan_en]

# The reset ports bypass the synchronizers, so that a tester controls them.
set_case_analysis 1 [get_ports test_mode]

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

# South, scan ports at 40% of the period
set scan_budget [expr {0.4 * $shift_period}]
set_input_delay  {*}$core_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_edge -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0            [get_ports scan_out*]

# The functional ports keep their budgets, against the core clock alone.
set_input_delay  {*}$core_edge -max 400  $sample_in
set_input_delay  {*}$core_edge -min 0    $sample_in
set_output_delay {*}$core_edge -max 500  $sample_out
set_output_delay {*}$core_edge -min 0    $sample_out
set_input_delay  {*}$core_edge -max 1000 $axi_in
set_input_delay  {*}$core_edge -min 0    $axi_in
set_output_delay {*}$core_edge -max 1000 $axi_out
set_output_delay {*}$core_edge -min 0    $axi_out
set_input_delay  {*}$core_edge -max 550  $loop_in
set_input_delay  {*}$core_edge -min 0    $loop_in
set_output_delay {*}$core_edge -max 550  $loop_out
set_output_delay {*}$core_edge -min 0    $loop_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset ports are static during shift and reach every register through the
# bypass. Their paths are bounded to one shift period, and the hold check is
# dropped because a tester changes them only between shift sequences.
set reset_in [get_ports {rst_core_n rst_reg_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
