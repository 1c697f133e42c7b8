# ------------------------------------------------------------------------------
# csf.toml
# Sign-off configuration of the csf block
# ------------------------------------------------------------------------------

# The supply feed points follow the layout and are written by the flow.
include = ["signoff/csf.limits.toml", "signoff/csf.power.toml", "signoff/csf.modes.toml", "signoff/csf.common.toml"]
design  = "design.json"

[files]
synth = "build/csf/1_synth/csf.v"
def   = "build/csf/7_finish/csf.def"
gds   = "build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# Each own check is shown again at every release to fail on the bad input on
# which it was first seen to fail.
[[fault]]
name    = "start_utilization_60"
build   = "sed -i 's/^utilization .*/utilization             0.600/' build/csf/2_floorplan/outline.txt"
command = "make check-utilization"
says    = "FAIL"
needs   = ["build/csf/4_place/csf.def", "build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "skew_without_tree"
build   = "cp build/csf/4_place/csf.def build/csf/7_finish/csf.def"
command = "make check-skew"
says    = "FAIL"
needs   = ["build/csf/4_place/csf.def", "build/csf/7_finish/csf.def", "build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "insertion_without_tree"
build   = "cp build/csf/4_place/csf.def build/csf/7_finish/csf.def"
command = "make check-insertion"
says    = "FAIL"
needs   = ["build/csf/4_place/csf.def", "build/csf/7_finish/csf.def", "build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "hold_buffers_alone"
build   = "python3 tests/faults/damage_layout.py keep-hold build/csf/7_finish/csf.def"
command = "make check-hold"
says    = "FAIL"
needs   = ["build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "every_cell_slvt"
build   = "python3 tests/faults/damage_layout.py all-slvt build/csf/7_finish/csf.def"
command = "make check-slvt"
says    = "FAIL"
needs   = ["build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "idle_window_at_load"
build   = "cp build/csf/checks/power/load_pins.saif build/csf/checks/power/idle_pins.saif"
command = "make check-power-figures"
says    = "FAIL"
needs   = ["build/csf/7_finish/csf.def", "build/csf/checks/routed.spef",
           "build/csf/checks/power/load_pins.saif", "build/csf/checks/power/idle_pins.saif"]
release = true

[[fault]]
name    = "broken_scan_chain"
build   = "python3 tests/faults/damage_layout.py tie-si build/csf/7_finish/csf.v build/csf/3_scan_stitch/scan_chains.tsv 3 100"
command = "make check-scan"
says    = "FAIL"
needs   = ["build/csf/7_finish/csf.v", "build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "bvalid_without_reset"
patch   = "tests/faults/bvalid_without_reset.patch"
command = "make check-reset"
says    = "FAIL"
needs   = ["build/csf/1_synth/csf.v", "build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "rotated_macro"
build   = "python3 tests/faults/damage_layout.py rotate-macro build/csf/4_place/csf.def"
command = "make check-floorplan"
says    = "FAIL"
needs   = ["build/csf/4_place/csf.def"]
release = true

[[fault]]
name    = "core_leaves_reset_early"
patch   = "tests/faults/core_leaves_reset_early.patch"
build   = "make synth"
command = "make check-xstart FINAL_NETLIST=build/csf/1_synth/csf.v FINAL_STAGE=synthesized"
says    = "BENCH FAIL"
needs   = ["build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "visible_mutant_proof"
patch   = "tests/faults/visible_mutant.patch"
command = "make check-mutant-proofs"
says    = "refuted FAIL"
release = true
