# ------------------------------------------------------------------------------
# csf_g11.modes.toml
# Modes of the 1.1 GHz speed grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["grade/g11/csf_g11_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/csf_shift.sdc"]
