# ------------------------------------------------------------------------------
# csf_g11_overrun_hold.toml
# Sign-off configuration of csf_g11's overrun hold ECO
# ------------------------------------------------------------------------------

# The ECO keeps the 1.7 grid, so the grade's feed points serve it too.
include = ["signoff/csf_g11.limits.toml", "signoff/csf_g11.power.toml", "signoff/csf_g11.modes.toml", "signoff/csf.common.toml"]
name    = "csf_g11_overrun_hold"
design  = "build/g11_hold/design.json"

# The synthesized netlist is that of the patched RTL, against which the
# edited layout is proved.
[files]
synth = "build/g11_hold/build/csf/1_synth/csf.v"
def   = "build/g11_hold/build/csf/7_finish/csf.def"
gds   = "build/g11_hold/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.7
# ------------------------------------------------------------------------------

# The start is the finished 1.7 layout, fill included. The netlist and the
# clock leaf of overrun_flag change by design, so they are not kept.
[frozen]
start  = "build/g11/build/csf/7_finish/csf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the finished 1.7 layout: new cells in free sites, no 1.7 cell moved or removed"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# 13 cells of logic and no repair buffer
[[goal]]
figure = "cells_added"
max    = 13

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 13 new nets, 24 nets of 1.7 with a new or moved pin, the clock leaf and
# three neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max    = 41

# ------------------------------------------------------------------------------
# Faults of the ECO's RTL
# ------------------------------------------------------------------------------

# The hold cases fail when the copy holds the grade's 1.7 RTL of the three
# patched files.
[[fault]]
name    = "g11_hold_cases_on_released_rtl"
build   = "cp build/g11/rtl/csf.sv build/g11/rtl/csf_crossfade.sv build/g11/rtl/csf_regs.sv build/g11_hold/rtl/"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11_hold/design.json", "build/g11_hold/copy.sha256",
           "build/g11_hold/bench/cells.v"]
release = true

# The hold register is never set.
[[fault]]
name    = "g11_hold_never_set"
patch   = "tests/faults/g11_hold_never_set.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

# The hold follows STATUS.OVERRUN, so a clear lifts it.
[[fault]]
name    = "g11_hold_lifted_by_clear"
patch   = "tests/faults/g11_hold_lifted_by_clear.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

# The register reset clears the hold in place of the core reset.
[[fault]]
name    = "g11_hold_kept_by_core_reset"
patch   = "tests/faults/g11_hold_kept_by_core_reset.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

# The hold starts one cycle late, so an output in cycle n+3 is marked valid.
[[fault]]
name    = "g11_hold_one_cycle_late"
patch   = "tests/faults/g11_hold_one_cycle_late.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

# ID reads the block's value.
[[fault]]
name    = "g11_hold_block_id"
patch   = "tests/faults/g11_hold_block_id.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

# The grade's fill runs take ratio 4 and check the fill's timing against the
# block's cycles, which no output shows.
[[fault]]
name    = "g11_hold_fill_ratio4_early"
patch   = "tests/faults/g11_fill_ratio4_early.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

[[fault]]
name    = "g11_hold_fill_delay_eight_short"
patch   = "tests/faults/g11_fill_delay_eight_short.patch"
command = "make g11-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/design.json", "build/g11_hold/copy.sha256", "build/g11_hold/bench/cells.v"]
release = true

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# Each own check is shown at every release to fail on the ECO's layout with
# the bad input on which it was first seen to fail on csf.
[[fault]]
name    = "g11_hold_start_utilization_60"
build   = "sed -i 's/^utilization .*/utilization             0.600/' build/g11/build/csf/2_floorplan/outline.txt"
command = "make g11-hold-check-utilization"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def", "build/g11_hold/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "g11_hold_rotated_macro"
build   = "python3 tests/faults/damage_layout.py rotate-macro build/g11_hold/build/csf/7_finish/csf.def"
command = "make g11-hold-check-floorplan"
says    = "FAIL"
needs   = ["build/g11_hold/build/csf/7_finish/csf.def"]
release = true

# A held net of 1.7 that the router moved, which the goal's count alone
# would not name
[[fault]]
name    = "g11_hold_held_wire_moved"
build   = "python3 tests/faults/damage_layout.py move-held-wire build/g11_hold/build/csf/7_finish/csf.def build/g11_hold/build/csf/6_edit/nets.txt"
command = "make g11-hold-check-wires"
says    = "FAIL"
needs   = ["build/g11/build/csf/7_finish/csf.def", "build/g11_hold/build/csf/7_finish/csf.def",
           "build/g11_hold/build/csf/6_edit/nets.txt"]
release = true

[[fault]]
name    = "g11_hold_skew_without_tree"
build   = "cp build/g11/build/csf/4_place/csf.def build/g11_hold/build/csf/7_finish/csf.def"
command = "make g11-hold-check-skew"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def", "build/g11_hold/build/csf/7_finish/csf.def",
           "build/g11_hold/build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "g11_hold_insertion_without_tree"
build   = "cp build/g11/build/csf/4_place/csf.def build/g11_hold/build/csf/7_finish/csf.def"
command = "make g11-hold-check-insertion"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def", "build/g11_hold/build/csf/7_finish/csf.def",
           "build/g11_hold/build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "g11_hold_hold_buffers_alone"
build   = "python3 tests/faults/damage_layout.py keep-hold build/g11_hold/build/csf/7_finish/csf.def"
command = "make g11-hold-check-hold"
says    = "FAIL"
needs   = ["build/g11_hold/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "g11_hold_every_cell_slvt"
build   = "python3 tests/faults/damage_layout.py all-slvt build/g11_hold/build/csf/7_finish/csf.def"
command = "make g11-hold-check-slvt"
says    = "FAIL"
needs   = ["build/g11_hold/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "g11_hold_idle_window_at_load"
build   = "cp build/g11_hold/build/csf/checks/power/load_pins.saif build/g11_hold/build/csf/checks/power/idle_pins.saif"
command = "make g11-hold-check-power-figures"
says    = "FAIL"
needs   = ["build/g11_hold/build/csf/7_finish/csf.def", "build/g11_hold/build/csf/checks/routed.spef",
           "build/g11_hold/build/csf/checks/power/load_pins.saif", "build/g11_hold/build/csf/checks/power/idle_pins.saif"]
release = true

[[fault]]
name    = "g11_hold_broken_scan_chain"
build   = "python3 tests/faults/damage_layout.py tie-si build/g11_hold/build/csf/7_finish/csf.v build/g11_hold/build/csf/6_edit/scan_chains.tsv 3 100"
command = "make g11-hold-check-scan"
says    = "FAIL"
needs   = ["build/g11_hold/build/csf/7_finish/csf.v", "build/g11_hold/build/csf/6_edit/scan_chains.tsv",
           "build/g11_hold/build/csf/checks/cells.v"]
release = true

# The RTL faults are planted in the released RTL, from which the grade's copy and the ECO's
# are made again before the check.
[[fault]]
name    = "g11_hold_bvalid_without_reset"
patch   = "tests/faults/bvalid_without_reset.patch"
command = "make g11-hold-check-reset"
says    = "FAIL"
needs   = ["build/g11_hold/build/csf/1_synth/csf.v", "build/g11_hold/build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "g11_hold_core_leaves_reset_early"
patch   = "tests/faults/core_leaves_reset_early.patch"
build   = "make g11-hold-synth"
command = "make g11-hold-check-xstart FINAL_NETLIST=build/csf/1_synth/csf.v FINAL_STAGE=synthesized"
says    = "BENCH FAIL"
needs   = ["build/g11_hold/build/csf/checks/cells.v"]
release = true

# The proof that the control mutant of the last-product flag changes no
# output of the ECO's path, shown to refute a mutant that does
[[fault]]
name    = "g11_hold_visible_mutant_proof"
patch   = "tests/faults/visible_mutant.patch"
command = "make g11-hold-check-mutant-proofs"
says    = "refuted FAIL"
needs   = ["build/g11_hold/design.json"]
release = true
