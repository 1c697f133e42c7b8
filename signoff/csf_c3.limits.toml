# ------------------------------------------------------------------------------
# csf_c3.limits.toml
# Specification limits of the three-column derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice about 31,000 cells, the 38,691 of the first synthesis at four columns
# with one column of each path taken out, since synthesis settings alone move
# the count by half.
cells = 62000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, estimated, since the macro views carry none
[power]
macro_mw.fakeram7_256x32   = 1.5
macro_mw.fakeregfile_32x46 = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The register clock comes first, because it is generated from the core clock's
# port and the first matching entry binds.
[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West, sample input from the front-end decimator
[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"

# East, sample output to the OFDM demodulator across a channel
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.5]
load_ff   = 10

# North, AXI4-Lite register port and the register clock's phase
[[timing.port]]
name      = ["s_axi_*", "reg_clk_phase"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# North, gain-loop flags and symbol strobe
[[timing.port]]
name      = ["gl_*", "sym_strobe"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# South, scan ports at 40% of the shift period
[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# 100 MHz setting, 48 taps, input valid in every fourth cycle
[[goal]]
figure = "bench_cycles_per_output_bw100"
max    = 8.0

# 20 MHz setting, 192 taps, input valid in every fourth cycle
[[goal]]
figure = "bench_cycles_per_output_bw20"
max    = 32.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of the derivative's outline, fixed from its first synthesis at three
# columns: a 152.28 x 100.44 um core, 3:2 on the row grid at 54% starting
# utilization, with a 1.08 um margin on each side
[[goal]]
figure = "die_area_um2"
min    = 15845
max    = 15846
