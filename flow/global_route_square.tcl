# ----------------------------------------------------------------------------
# global_route_square.tcl    tap balance, repair and Vt recovery of the square
# ----------------------------------------------------------------------------

# Tap balance and repair
source [file join [file dirname [info script]] tap_balance_route.tcl]

# Vt recovery
# Run sq5 left 33.7% of the cells SLVT against the 35% allowed, with a
# setup aim of 15 ps. Cells whose outputs keep 60 ps go back to LVT while
# each keeps 45 ps, to a share of 30%, as the 1.6 GHz grade does.
set ::vt_share_aim  30.0
set ::vt_swap_slack 60
set ::vt_keep_slack 45
estimate_parasitics -global_routing
source [file join [file dirname [info script]] vt_recover.tcl]
report_worst_slack -max
report_worst_slack -min
