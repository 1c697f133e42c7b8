# ------------------------------------------------------------------------------
# csf_overrun.toml
# Sign-off configuration of the overrun flag ECO
# ------------------------------------------------------------------------------

# The ECO keeps the 1.0 grid, so the 1.0 feed points serve it too.
include = ["signoff/csf.limits.toml", "signoff/csf.power.toml", "signoff/csf.modes.toml", "signoff/csf.common.toml"]
name    = "csf_overrun"
design  = "build/overrun/design.json"

# The synthesized netlist is that of the patched RTL, against which the
# edited layout is proved.
[files]
synth = "build/overrun/build/csf/1_synth/csf.v"
def   = "build/overrun/build/csf/7_finish/csf.def"
gds   = "build/overrun/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.0
# ------------------------------------------------------------------------------

# The start is the routed 1.0 database before fill, written as DEF. Fill is
# not counted as cells. The netlist and the clock tree change by design, so
# they are not kept.
[frozen]
start  = "build/overrun/build/csf/0_start/csf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the routed 1.0 database: new cells in free sites, no 1.0 cell moved or removed"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# 23 cells of logic and up to 17 repair buffers
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# About 30 new nets, some 45 nets with a new pin, and the repairs
[[goal]]
figure = "nets_rerouted"
max    = 120

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# The overrun cases of the patched testbench fail when the copy holds the
# released RTL of the two patched files.
[[fault]]
name    = "overrun_cases_on_released_rtl"
build   = "cp rtl/csf.sv rtl/csf_regs.sv build/overrun/rtl/"
command = "make overrun-bench"
says    = "BENCH FAIL"
needs   = ["build/overrun/design.json", "build/overrun/copy.sha256", "build/csf/checks/cells.v"]
release = true

# A new flop of the ECO cut out of its chain fails the scan shift check of the
# ECO layout.
[[fault]]
name    = "overrun_flop_off_chain"
build   = "python3 tests/faults/damage_layout.py tie-si build/overrun/build/csf/7_finish/csf.v build/overrun/build/csf/6_edit/scan_chains.tsv 0 808"
command = "make overrun-check-scan"
says    = "FAIL"
needs   = ["build/overrun/build/csf/7_finish/csf.v", "build/overrun/build/csf/6_edit/scan_chains.tsv",
           "build/overrun/build/csf/checks/cells.v"]
release = true

# A clear in the cycle of a new overrun wins over the set.
[[fault]]
name    = "overrun_clear_wins"
patch   = "tests/faults/overrun_clear_wins.patch"
command = "make overrun-bench"
says    = "BENCH FAIL"
needs   = ["build/overrun/design.json", "build/overrun/copy.sha256", "build/csf/checks/cells.v"]
release = true

# The set looks back over two cycles instead of three.
[[fault]]
name    = "overrun_short_history"
patch   = "tests/faults/overrun_short_history.patch"
command = "make overrun-bench"
says    = "BENCH FAIL"
needs   = ["build/overrun/design.json", "build/overrun/copy.sha256", "build/csf/checks/cells.v"]
release = true

# The register reset clears the flag.
[[fault]]
name    = "overrun_reg_reset_clears"
patch   = "tests/faults/overrun_reg_reset_clears.patch"
command = "make overrun-bench"
says    = "BENCH FAIL"
needs   = ["build/overrun/design.json", "build/overrun/copy.sha256", "build/csf/checks/cells.v"]
release = true

# A read of STATUS returns the flag one core cycle late.
[[fault]]
name    = "overrun_late_read"
patch   = "tests/faults/overrun_late_read.patch"
command = "make overrun-bench"
says    = "BENCH FAIL"
needs   = ["build/overrun/design.json", "build/overrun/copy.sha256", "build/csf/checks/cells.v"]
release = true
