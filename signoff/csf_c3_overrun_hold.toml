# ------------------------------------------------------------------------------
# csf_c3_overrun_hold.toml
# Sign-off configuration of csf_c3's overrun hold ECO
# ------------------------------------------------------------------------------

# The ECO keeps the 1.4 grid, so the derivative's feed points serve it too.
include = ["signoff/csf_c3.limits.toml", "signoff/csf_c3.power.toml", "signoff/csf.modes.toml", "signoff/csf.common.toml"]
name    = "csf_c3_overrun_hold"
design  = "build/c3_hold/design.json"

# The synthesized netlist is that of the patched RTL, against which the
# edited layout is proved.
[files]
synth = "build/c3_hold/build/csf/1_synth/csf.v"
def   = "build/c3_hold/build/csf/7_finish/csf.def"
gds   = "build/c3_hold/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.4
# ------------------------------------------------------------------------------

# The start is the finished 1.4 derivative, fill included. Only the metal and
# via masks up to M5 may change, so every cell, the clock tree and the layers
# above V4 stay as they were.
[frozen]
start  = "build/c3/leakage/build/csf/7_finish/csf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO on the spare cells of the finished 1.4 layout: M1 to M5 and V1 to V4 may change"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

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
figure = "cells_resized"
max    = 0

# 3 new nets, 4 nets that gain or lose a pin and 3 tie nets that lose one
[[goal]]
figure = "nets_rerouted"
max    = 10

# The derivative's leakage goals. The four spares leak as before, since none
# changes flavour.
[[goal]]
figure = "leakage_power_mw"
max    = 2.588

[[goal]]
figure = "cell_leakage_power_mw"
value  = "leakage_power_mw - 2.3202"
max    = 0.267

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# The hold cases fail when the copy holds the 1.4 derivative's RTL of the two
# patched files.
[[fault]]
name    = "c3_hold_cases_on_released_rtl"
build   = "cp build/c3/rtl/csf.sv build/c3/rtl/csf_crossfade.sv build/c3_hold/rtl/"
command = "make c3-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/c3/design.json", "build/c3_hold/design.json", "build/c3_hold/copy.sha256",
           "build/c3_hold/bench/cells.v"]
release = true

# The hold register is never set.
[[fault]]
name    = "c3_hold_never_set"
patch   = "tests/faults/c3_hold_never_set.patch"
command = "make c3-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/c3_hold/design.json", "build/c3_hold/copy.sha256", "build/c3_hold/bench/cells.v"]
release = true

# The hold follows STATUS.OVERRUN, so a clear lifts it.
[[fault]]
name    = "c3_hold_lifted_by_clear"
patch   = "tests/faults/c3_hold_lifted_by_clear.patch"
command = "make c3-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/c3_hold/design.json", "build/c3_hold/copy.sha256", "build/c3_hold/bench/cells.v"]
release = true

# The register reset clears the hold in place of the core reset.
[[fault]]
name    = "c3_hold_kept_by_core_reset"
patch   = "tests/faults/c3_hold_kept_by_core_reset.patch"
command = "make c3-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/c3_hold/design.json", "build/c3_hold/copy.sha256", "build/c3_hold/bench/cells.v"]
release = true

# The hold starts one cycle late, so an output in cycle n+3 is marked valid.
[[fault]]
name    = "c3_hold_one_cycle_late"
patch   = "tests/faults/c3_hold_one_cycle_late.patch"
command = "make c3-hold-bench"
says    = "BENCH FAIL"
needs   = ["build/c3_hold/design.json", "build/c3_hold/copy.sha256", "build/c3_hold/bench/cells.v"]
release = true

# The four spares that the ECO connects lose their activity in both windows.
# The idle check must find each of them, which its 1% allowance on the
# annotated driver count alone does not.
[[fault]]
name    = "c3_hold_spares_without_activity"
build   = "python3 tests/faults/damage_saif.py drop-instances spare_w22_15,spare_w22_9,spare_w22_13,spare_e02_7 build/c3_hold/build/csf/checks/power/load_pins.saif build/c3_hold/build/csf/checks/power/idle_pins.saif"
command = "make c3-hold-check-power-figures"
says    = "counted spare outputs"
needs   = ["build/c3_hold/design.json", "build/c3_hold/build/csf/7_finish/csf.def",
           "build/c3_hold/build/csf/checks/routed.spef",
           "build/c3_hold/build/csf/checks/power/load_pins.saif",
           "build/c3_hold/build/csf/checks/power/idle_pins.saif"]
release = true
