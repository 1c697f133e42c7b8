# ------------------------------------------------------------------------------
# csf_g11_func.sdc
# Functional mode constraints of the 1.1 GHz speed grade csf_g11
# ------------------------------------------------------------------------------

# The grade keeps the block's constraints, ports and budgets, with the core
# clock at 909 ps and the register clock, which the block's constraints
# derive from it, at 1818 ps.
set core_period 909
source flow/csf_func.sdc
