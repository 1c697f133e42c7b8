# ------------------------------------------------------------------------------
# settings.tcl
# Margins and limits of the leakage recovery
# ------------------------------------------------------------------------------

# Setup slack that a swap must leave at the slow corner, in ps
set setup_margin_ps    10.0
set sram_margin_ps     90.0

# Classes that may be swapped, and masters that never are
set swap_classes       {data}
set never_swap         {^(TIE|ICG|DFFASRHQN)}

# Share of a cell's slack above the margin that one round may spend
set round_share        0.35

# Rounds end when one keeps fewer swaps than this
set least_round_swaps  20

# Rounding of the slack tables
set slack_tolerance_ps 0.01

# Depth of the fan-in cone searched for the swaps behind a missed endpoint
set cone_depth         4

# Hold slack that an endpoint without a swapped cell on its path must keep,
# in ps
set hold_floor_ps      20.0

# Slack change that slews carry from swaps beyond the searched cone, in ps
set far_change_ps      0.25
