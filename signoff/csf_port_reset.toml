# ------------------------------------------------------------------------------
# csf_port_reset.toml
# Sign-off configuration of the register port reset ECO
# ------------------------------------------------------------------------------

# The ECO keeps the 1.2 grid, so the 1.0 feed points serve it too.
include = ["signoff/csf.limits.toml", "signoff/csf.power.toml", "signoff/csf.modes.toml", "signoff/csf.common.toml"]
name    = "csf_port_reset"
design  = "build/port_reset/design.json"

# The synthesized netlist is that of the patched RTL, against which the
# edited layout is proved.
[files]
synth = "build/port_reset/build/csf/1_synth/csf.v"
def   = "build/port_reset/build/csf/7_finish/csf.def"
gds   = "build/port_reset/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.2
# ------------------------------------------------------------------------------

# The start is the finished 1.2 layout, fill included. The netlist and the
# register clock tree's leaf change by design, so they are not kept.
[frozen]
start  = "build/leakage/build/csf/7_finish/csf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the finished 1.2 layout: new cells in free sites, no 1.2 cell moved or removed"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# 10 cells of logic and up to 6 repair buffers
[[goal]]
figure = "cells_added"
max    = 16

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 10 new nets, 8 nets of 1.2 with a new or moved pin, up to 6 repair nets,
# and neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max    = 40

# The 1.2 goals with the slow-corner leakage of the added cells, about 40 nW.
# The SRAM views' 3.0936 mW is the same as in 1.2.
[[goal]]
figure = "leakage_power_mw"
max    = 3.40004

[[goal]]
figure = "cell_leakage_power_mw"
value  = "leakage_power_mw - 3.0936"
max    = 0.28204

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# The port reset cases fail when the copy holds the released RTL of the two
# patched files.
[[fault]]
name    = "port_reset_cases_on_released_rtl"
build   = "cp build/overrun/rtl/csf.sv build/overrun/rtl/csf_clock_reset.sv build/port_reset/rtl/"
command = "make port-reset-bench"
says    = "BENCH FAIL"
needs   = ["build/overrun/design.json", "build/port_reset/design.json", "build/port_reset/copy.sha256",
           "build/port_reset/bench/cells.v"]
release = true

# The register reset does not clear port_open.
[[fault]]
name    = "port_reset_not_cleared"
patch   = "tests/faults/port_reset_not_cleared.patch"
command = "make port-reset-bench"
says    = "BENCH FAIL"
needs   = ["build/port_reset/design.json", "build/port_reset/copy.sha256", "build/port_reset/bench/cells.v"]
release = true

# One handshake output bypasses port_open.
[[fault]]
name    = "port_reset_output_ungated"
patch   = "tests/faults/port_reset_output_ungated.patch"
command = "make port-reset-bench"
says    = "BENCH FAIL"
needs   = ["build/port_reset/design.json", "build/port_reset/copy.sha256", "build/port_reset/bench/cells.v"]
release = true

# port_open is set one register clock edge late, so the first access after
# the reset is lost.
[[fault]]
name    = "port_reset_late_open"
patch   = "tests/faults/port_reset_late_open.patch"
command = "make port-reset-bench"
says    = "BENCH FAIL"
needs   = ["build/port_reset/design.json", "build/port_reset/copy.sha256", "build/port_reset/bench/cells.v"]
release = true
