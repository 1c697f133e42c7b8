# ------------------------------------------------------------------------------
# csf_leakage.toml
# Sign-off configuration of the leakage recovery ECO
# ------------------------------------------------------------------------------

# The swap keeps the 1.1 grid and cells in place, so the 1.0 feed points serve
# it too.
include = ["signoff/csf.limits.toml", "signoff/csf.power.toml", "signoff/csf.modes.toml", "signoff/csf.common.toml"]
name    = "csf_leakage"
design  = "build/overrun/design.json"

# The function is that of release 1.1, so the swapped layout is proved against
# the 1.1 synthesis.
[files]
synth = "build/overrun/build/csf/1_synth/csf.v"
def   = "build/leakage/build/csf/7_finish/csf.def"
gds   = "build/leakage/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------------------

# The start is the finished 1.1 layout, fill included. Only cell flavours may
# change, so every routing layer and via must stay as it was.
[frozen]
start  = "build/overrun/build/csf/7_finish/csf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "threshold-voltage swap on the finished 1.1 layout: same cells in the same places, same wires"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Fixed from the survey of the 1.1 layout before the first sign-off run. Of
# the 3.470 mW that sign-off reads on 1.1, 3.094 mW is the leakage of the 24
# SRAM views (128.9 uW each), which no swap changes. The standard cells' part,
# 0.376 mW, is estimated to fall by about 27%.
[[goal]]
figure = "leakage_power_mw"
max    = 3.40

[[goal]]
figure = "cell_leakage_power_mw"
value  = "leakage_power_mw - 3.0936"
max    = 0.282

# About 4,300 to 5,700 cells from the survey's slack bands
[[goal]]
figure = "cells_resized"
max    = 6000

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# A clock tree buffer that changed flavour fails the swap check.
[[fault]]
name    = "leakage_clock_buffer_swapped"
build   = "python3 tests/faults/damage_layout.py swap-clock-buffer build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-swap"
says    = "FAIL"
needs   = ["build/overrun/build/csf/7_finish/csf.def", "build/leakage/build/csf/7_finish/csf.def"]
release = true

# The nets of a fast-corner hold path below the floor, with no swapped cell on
# it, keep a tenth of their capacitance in the swapped layout's parasitics.
# Its endpoint loses hold, which fails the slack check.
[[fault]]
name    = "leakage_hold_lost"
build   = "python3 tests/faults/damage_layout.py light-path-nets build/leakage/build/csf/7_finish/csf.spef build/leakage/build/csf/checks/slack/swap_func_fast.tsv build/overrun/build/csf/7_finish/csf.def build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-slack"
says    = "FAIL"
needs   = ["build/overrun/build/csf/7_finish/csf.def", "build/overrun/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/7_finish/csf.def", "build/leakage/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/checks/slack/swap_func_fast.tsv"]
release = true

# An unswapped logic cell on a fast-corner hold path between 25 and 50 ps
# takes its SLVT flavour in the swapped DEF. The path then holds a swapped
# cell and its endpoints lose hold, which fails the slack check even where
# they stay above the floor.
[[fault]]
name    = "leakage_hold_path_swapped"
build   = "python3 tests/faults/damage_layout.py faster-path-cell build/leakage/build/csf/7_finish/csf.def build/leakage/build/csf/checks/slack/swap_func_fast.tsv build/overrun/build/csf/7_finish/csf.def"
command = "make leakage-check-slack"
says    = "FAIL"
needs   = ["build/overrun/build/csf/7_finish/csf.def", "build/overrun/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/7_finish/csf.def", "build/leakage/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/checks/slack/swap_func_fast.tsv"]
release = true
