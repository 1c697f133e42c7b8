# ------------------------------------------------------------------------------
# csf_c3.toml
# Sign-off configuration of the three-column derivative
# ------------------------------------------------------------------------------

# The supply feed points follow the derivative's layout and are written by
# its flow.
include = ["signoff/csf_c3.limits.toml", "signoff/csf_c3.power.toml", "signoff/csf.common.toml"]
name    = "csf_c3"
design  = "build/c3/design.json"

# The last stage of the layout is the threshold-voltage swap, whose result is
# proved against the synthesis of the patched RTL at three columns.
[files]
synth = "build/c3/build/csf/1_synth/csf.v"
def   = "build/c3/leakage/build/csf/7_finish/csf.def"
gds   = "build/c3/leakage/build/csf/7_finish/csf.gds"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Derived from the first synthesis at three columns before the first
# placement: 4,909.9 um2 of cells and 3,332.4 um2 of SRAMs at 54% give a
# 152.28 x 100.44 um core at 3:2 on the row grid, with a 1.08 um margin on
# each side.
[[goal]]
figure = "die_area_um2"
min    = 15845
max    = 15846
