# ------------------------------------------------------------------------------
# csf.toml
# Sign-off configuration of the csf block
# ------------------------------------------------------------------------------

# The supply feed points follow the layout and are written by the flow.
include = ["signoff/csf.limits.toml", "signoff/csf.power.toml", "signoff/csf.modes.toml", "signoff/csf.common.toml"]
design  = "build/block/design.json"

# The block is built in its patched copy, and the last stage of the layout is
# the threshold-voltage swap, whose result is proved against the synthesis of
# the copy's RTL.
[files]
synth = "build/block/build/csf/1_synth/csf.v"
def   = "build/leakage/build/csf/7_finish/csf.def"
gds   = "build/leakage/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against the layout before the swap
# ------------------------------------------------------------------------------

# The last stage changes only cell flavours on the finished layout, fill
# included, so every routing layer and via must stay as it was.
[frozen]
start  = "build/block/build/csf/7_finish/csf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "threshold-voltage swap on the finished layout: same cells in the same places, same wires"

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

# The goals of the derivative's stage, set on this layout's survey at the
# slow corner: 316.46 uW of cell leakage before the swap and 235.52 uW after
# 4,495 swaps (25.6% less). Sign-off has read 1.17 to 1.21 times the
# survey's figure under the workload, so the goal for the cells is the
# survey's figure times 1.225, rounded up. The goals of the 1.2 swap on the
# 1.1 layout (0.28204 mW) were read first on this layout, which gave
# 0.28379 mW. The 24 SRAM views leak 3.0936 mW, which no swap changes.
[[goal]]
figure = "leakage_power_mw"
max    = 3.3822

[[goal]]
figure = "cell_leakage_power_mw"
value  = "leakage_power_mw - 3.0936"
max    = 0.2886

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
# Faults of the RTL
# ------------------------------------------------------------------------------

# Each fault is planted in the copy's RTL, which the copy keeps while its
# sources are unchanged, and must fail the directed runs.
# The path's history flag reads its previous set's value in the cycle of a load.
[[fault]]
name    = "load_flag_stale"
patch   = "tests/faults/load_flag_stale.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# A ratio change leaves the detectors' pipeline and delay line as they were.
[[fault]]
name    = "detector_streams_mixed"
patch   = "tests/faults/detector_streams_mixed.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# A STATUS clear in the cycle of an overrun wins over the overrun.
[[fault]]
name    = "overrun_clear_wins"
patch   = "tests/faults/overrun_clear_wins.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# The overrun history is one cycle short.
[[fault]]
name    = "overrun_short_history"
patch   = "tests/faults/overrun_short_history.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# The register reset clears the overrun flag.
[[fault]]
name    = "overrun_reg_reset_clears"
patch   = "tests/faults/overrun_reg_reset_clears.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# STATUS.OVERRUN reaches the register port a cycle late.
[[fault]]
name    = "overrun_late_read"
patch   = "tests/faults/overrun_late_read.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# The register reset does not clear port_open.
[[fault]]
name    = "port_reset_not_cleared"
patch   = "tests/faults/port_reset_not_cleared.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# One handshake output bypasses port_open.
[[fault]]
name    = "port_reset_output_ungated"
patch   = "tests/faults/port_reset_output_ungated.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# port_open is set one register clock edge late, so the first access after the
# reset is lost.
[[fault]]
name    = "port_reset_late_open"
patch   = "tests/faults/port_reset_late_open.patch"
command = "make bench"
says    = "BENCH FAIL"
needs   = ["build/block/design.json", "build/block/copy.sha256", "build/bench/cells.v"]
release = true

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# Each own check is shown again at every release to fail on the bad input on
# which it was first seen to fail.
[[fault]]
name    = "start_utilization_60"
build   = "sed -i 's/^utilization .*/utilization             0.600/' build/csf/2_floorplan/outline.txt"
command = "make leakage-check-utilization"
says    = "FAIL"
needs   = ["build/csf/2_floorplan/outline.txt", "build/block/build/csf/4_place/csf.def",
           "build/leakage/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "rotated_macro"
build   = "python3 tests/faults/damage_layout.py rotate-macro build/block/build/csf/4_place/csf.def"
command = "make block-check-floorplan"
says    = "FAIL"
needs   = ["build/block/build/csf/4_place/csf.def"]
release = true

[[fault]]
name    = "skew_without_tree"
build   = "cp build/block/build/csf/4_place/csf.def build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-skew"
says    = "FAIL"
needs   = ["build/block/build/csf/4_place/csf.def", "build/leakage/build/csf/7_finish/csf.def",
           "build/leakage/build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "insertion_without_tree"
build   = "cp build/block/build/csf/4_place/csf.def build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-insertion"
says    = "FAIL"
needs   = ["build/block/build/csf/4_place/csf.def", "build/leakage/build/csf/7_finish/csf.def",
           "build/leakage/build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "hold_buffers_alone"
build   = "python3 tests/faults/damage_layout.py keep-hold build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-hold"
says    = "FAIL"
needs   = ["build/leakage/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "every_cell_slvt"
build   = "python3 tests/faults/damage_layout.py all-slvt build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-slvt"
says    = "FAIL"
needs   = ["build/leakage/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "idle_window_at_load"
build   = "cp build/leakage/build/csf/checks/power/load_pins.saif build/leakage/build/csf/checks/power/idle_pins.saif"
command = "make leakage-check-power-figures"
says    = "FAIL"
needs   = ["build/leakage/build/csf/7_finish/csf.def", "build/leakage/build/csf/checks/routed.spef",
           "build/leakage/build/csf/checks/power/load_pins.saif", "build/leakage/build/csf/checks/power/idle_pins.saif"]
release = true

[[fault]]
name    = "broken_scan_chain"
build   = "python3 tests/faults/damage_layout.py tie-si build/leakage/build/csf/7_finish/csf.v build/block/build/csf/3_scan_stitch/scan_chains.tsv 3 100"
command = "make leakage-check-scan"
says    = "FAIL"
needs   = ["build/leakage/build/csf/7_finish/csf.v", "build/block/build/csf/3_scan_stitch/scan_chains.tsv", "build/leakage/build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "bvalid_without_reset"
patch   = "tests/faults/bvalid_without_reset.patch"
command = "make leakage-check-reset"
says    = "FAIL"
needs   = ["build/block/build/csf/1_synth/csf.v", "build/leakage/build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "core_leaves_reset_early"
patch   = "tests/faults/core_leaves_reset_early.patch"
build   = "make block-synth"
command = "make leakage-check-xstart FINAL_NETLIST=build/csf/1_synth/csf.v FINAL_STAGE=synthesized"
says    = "BENCH FAIL"
needs   = ["build/leakage/build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "visible_mutant_proof"
patch   = "tests/faults/visible_mutant.patch"
command = "make block-check-mutant-proofs"
says    = "refuted FAIL"
release = true

# ------------------------------------------------------------------------------
# Faults of the swap's checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "leakage_clock_buffer_swapped"
build   = "python3 tests/faults/damage_layout.py swap-clock-buffer build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-swap"
says    = "FAIL"
needs   = ["build/block/build/csf/7_finish/csf.def", "build/leakage/build/csf/7_finish/csf.def"]
release = true

# A hold path below the floor with no swapped cell on it, whose nets keep a
# tenth of their capacitance, fails the slack check.
[[fault]]
name    = "leakage_hold_lost"
build   = "python3 tests/faults/damage_layout.py light-path-nets build/leakage/build/csf/7_finish/csf.spef build/leakage/build/csf/checks/slack/swap_func_fast.tsv build/block/build/csf/7_finish/csf.def build/leakage/build/csf/7_finish/csf.def"
command = "make leakage-check-slack"
says    = "FAIL"
needs   = ["build/block/build/csf/7_finish/csf.def", "build/block/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/7_finish/csf.def", "build/leakage/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/checks/slack/swap_func_fast.tsv"]
release = true

# An unswapped cell on a hold path that takes its SLVT flavour fails the
# slack check, since a swapped cell on a hold path must not lose hold.
[[fault]]
name    = "leakage_hold_path_swapped"
build   = "python3 tests/faults/damage_layout.py faster-path-cell build/leakage/build/csf/7_finish/csf.def build/leakage/build/csf/checks/slack/swap_func_fast.tsv build/block/build/csf/7_finish/csf.def"
command = "make leakage-check-slack"
says    = "FAIL"
needs   = ["build/block/build/csf/7_finish/csf.def", "build/block/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/7_finish/csf.def", "build/leakage/build/csf/7_finish/csf.spef",
           "build/leakage/build/csf/checks/slack/swap_func_fast.tsv"]
release = true
