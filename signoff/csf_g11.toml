# ------------------------------------------------------------------------------
# csf_g11.toml
# Sign-off configuration of the 1.1 GHz speed grade
# ------------------------------------------------------------------------------

# The grade signs off in the block's modes with its own functional
# constraints. The supply feed points follow its layout and are written by
# its flow.
include = ["signoff/csf_g11.limits.toml", "signoff/csf_g11.power.toml", "signoff/csf_g11.modes.toml", "signoff/csf.common.toml"]
name    = "csf_g11"
design  = "build/g11/design.json"

[files]
synth = "build/g11/build/csf/1_synth/csf.v"
def   = "build/g11/build/csf/7_finish/csf.def"
gds   = "build/g11/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against the block
# ------------------------------------------------------------------------------

# The grade replaces the block on the chip, so its die, pins and pin order
# are those of the block's finished layout.
[frozen]
start  = "build/leakage/build/csf/7_finish/csf.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "speed grade that replaces the block: same die, pins and pin order as the block"

# ------------------------------------------------------------------------------
# Faults of the grade's RTL and testbench
# ------------------------------------------------------------------------------

# Each fault is planted in the copy's RTL, which the copy keeps while its
# sources are unchanged, and must fail the testbench's runs. A copy of the
# accumulators' load select taken a cycle late or early fails the released
# runs.
[[fault]]
name    = "g11_select_copy_late"
patch   = "tests/faults/g11_select_copy_late.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

[[fault]]
name    = "g11_select_copy_early"
patch   = "tests/faults/g11_select_copy_early.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The released runs do not look at the history fill or at the last output
# before a pause, so these faults fail the grade's own runs fill_edges and
# fill_strobe, or its check of the specified latency.
[[fault]]
name    = "g11_fill_delay_long"
patch   = "tests/faults/g11_fill_delay_long.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

[[fault]]
name    = "g11_fill_delay_short"
patch   = "tests/faults/g11_fill_delay_short.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

[[fault]]
name    = "g11_activity_span_short"
patch   = "tests/faults/g11_activity_span_short.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The overrun hold, the grade's ID and the history fill, each planted in the
# copy's RTL, fail the grade's runs.

# The hold register is never set.
[[fault]]
name    = "g11_hold_never_set"
patch   = "tests/faults/g11_hold_never_set.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The hold follows STATUS.OVERRUN, so a clear lifts it.
[[fault]]
name    = "g11_hold_lifted_by_clear"
patch   = "tests/faults/g11_hold_lifted_by_clear.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The register reset clears the hold in place of the core reset.
[[fault]]
name    = "g11_hold_kept_by_core_reset"
patch   = "tests/faults/g11_hold_kept_by_core_reset.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The hold starts one cycle late, so an output in cycle n+3 is marked valid.
[[fault]]
name    = "g11_hold_one_cycle_late"
patch   = "tests/faults/g11_hold_one_cycle_late.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# ID reads the block's value.
[[fault]]
name    = "g11_hold_block_id"
patch   = "tests/faults/g11_hold_block_id.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The history at ratio code 2 counts two samples short, so its flag rises
# early.
[[fault]]
name    = "g11_fill_ratio4_early"
patch   = "tests/faults/g11_fill_ratio4_early.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The fill delay is eight cycles short, so the flag rises ahead of the
# output that fills the history.
[[fault]]
name    = "g11_fill_delay_eight_short"
patch   = "tests/faults/g11_fill_delay_eight_short.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# The path's history flag reads its previous set's value in the cycle of a load.
[[fault]]
name    = "g11_load_flag_stale"
patch   = "tests/faults/g11_load_flag_stale.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# A ratio change leaves the detectors' pipeline and delay line as they were.
[[fault]]
name    = "g11_detector_streams_mixed"
patch   = "tests/faults/g11_detector_streams_mixed.patch"
command = "make g11-bench"
says    = "BENCH FAIL"
needs   = ["build/g11/design.json", "build/g11/copy.sha256", "build/bench/cells.v"]
release = true

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# Each own check is shown at every release to fail on the grade's layout with
# the bad input on which it was first seen to fail on csf.
[[fault]]
name    = "g11_start_utilization_60"
build   = "sed -i 's/^utilization .*/utilization             0.600/' build/g11/build/csf/2_floorplan/outline.txt"
command = "make g11-check-utilization"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def", "build/g11/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "g11_rotated_macro"
build   = "python3 tests/faults/damage_layout.py rotate-macro build/g11/build/csf/4_place/csf.def"
command = "make g11-check-floorplan"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def"]
release = true

[[fault]]
name    = "g11_skew_without_tree"
build   = "cp build/g11/build/csf/4_place/csf.def build/g11/build/csf/7_finish/csf.def"
command = "make g11-check-skew"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def", "build/g11/build/csf/7_finish/csf.def",
           "build/g11/build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "g11_insertion_without_tree"
build   = "cp build/g11/build/csf/4_place/csf.def build/g11/build/csf/7_finish/csf.def"
command = "make g11-check-insertion"
says    = "FAIL"
needs   = ["build/g11/build/csf/4_place/csf.def", "build/g11/build/csf/7_finish/csf.def",
           "build/g11/build/csf/checks/routed.spef"]
release = true

[[fault]]
name    = "g11_hold_buffers_alone"
build   = "python3 tests/faults/damage_layout.py keep-hold build/g11/build/csf/7_finish/csf.def"
command = "make g11-check-hold"
says    = "FAIL"
needs   = ["build/g11/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "g11_every_cell_slvt"
build   = "python3 tests/faults/damage_layout.py all-slvt build/g11/build/csf/7_finish/csf.def"
command = "make g11-check-slvt"
says    = "FAIL"
needs   = ["build/g11/build/csf/7_finish/csf.def"]
release = true

[[fault]]
name    = "g11_idle_window_at_load"
build   = "cp build/g11/build/csf/checks/power/load_pins.saif build/g11/build/csf/checks/power/idle_pins.saif"
command = "make g11-check-power-figures"
says    = "FAIL"
needs   = ["build/g11/build/csf/7_finish/csf.def", "build/g11/build/csf/checks/routed.spef",
           "build/g11/build/csf/checks/power/load_pins.saif", "build/g11/build/csf/checks/power/idle_pins.saif"]
release = true

[[fault]]
name    = "g11_broken_scan_chain"
build   = "python3 tests/faults/damage_layout.py tie-si build/g11/build/csf/7_finish/csf.v build/g11/build/csf/3_scan_stitch/scan_chains.tsv 3 100"
command = "make g11-check-scan"
says    = "FAIL"
needs   = ["build/g11/build/csf/7_finish/csf.v", "build/g11/build/csf/3_scan_stitch/scan_chains.tsv",
           "build/g11/build/csf/checks/cells.v"]
release = true

# The RTL faults are planted in the released RTL, from which the grade's copy
# is made again before the check.
[[fault]]
name    = "g11_bvalid_without_reset"
patch   = "tests/faults/bvalid_without_reset.patch"
command = "make g11-check-reset"
says    = "FAIL"
needs   = ["build/g11/build/csf/1_synth/csf.v", "build/g11/build/csf/checks/cells.v"]
release = true

[[fault]]
name    = "g11_core_leaves_reset_early"
patch   = "tests/faults/core_leaves_reset_early.patch"
build   = "make g11-synth"
command = "make g11-check-xstart FINAL_NETLIST=build/csf/1_synth/csf.v FINAL_STAGE=synthesized"
says    = "BENCH FAIL"
needs   = ["build/g11/build/csf/checks/cells.v"]
release = true

# The proof that the control mutant of the last-product flag changes no
# output of the grade's path, shown to refute a mutant that does
[[fault]]
name    = "g11_visible_mutant_proof"
patch   = "tests/faults/visible_mutant.patch"
command = "make g11-check-mutant-proofs"
says    = "refuted FAIL"
needs   = ["build/g11/design.json"]
release = true
