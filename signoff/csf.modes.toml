# ------------------------------------------------------------------------------
# csf.modes.toml
# Modes of the block and its derivative
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/csf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/csf_shift.sdc"]
