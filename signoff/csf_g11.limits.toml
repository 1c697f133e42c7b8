# ------------------------------------------------------------------------------
# csf_g11.limits.toml
# Specification limits of the 1.1 GHz speed grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice about 40,000 cells: the block's 36,823 from synthesis at 1.0 GHz and
# about a tenth more for the grade's pipeline registers and sizing, since
# synthesis settings alone move the count by half.
cells = 80000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, estimated, since the macro views carry none. The
# block's figures at 1.0 GHz are scaled with the clock to 1.1 GHz.
[power]
macro_mw.fakeram7_256x32   = 1.65
macro_mw.fakeregfile_32x46 = 1.1

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The register clock comes first, because it is generated from the core clock's
# port and the first matching entry binds. It stays half the core clock.
[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

# Scan shift keeps the block's 100 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The delays outside the block are those of the block at 1.0 GHz, since the
# neighbours' clock-to-output, channel and fabric delays do not scale with
# the clock.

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

# 100 MHz setting, 64 taps, input valid in every fourth cycle
[[goal]]
figure = "bench_cycles_per_output_bw100"
max    = 8.0

# 20 MHz setting, 256 taps, input valid in every fourth cycle
[[goal]]
figure = "bench_cycles_per_output_bw20"
max    = 32.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The grade replaces the block on the chip, so it keeps the block's die: a
# 168.48 x 113.40 um core with a 1.08 um margin on each side.
[[goal]]
figure = "die_area_um2"
min    = 19719
max    = 19720
