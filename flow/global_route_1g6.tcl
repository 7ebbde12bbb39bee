# ----------------------------------------------------------------------------
# global_route_1g6.tcl    tap balance and Vt recovery of the 1.6 GHz grade
# ----------------------------------------------------------------------------

# Tap balance
source [file join [file dirname [info script]] tap_balance_route.tcl]

# Vt recovery
# Repair at 625 ps left 36.5% of the cells SLVT, over the 35% allowed, with
# most of them on paths of 20 to 80 ps of slack. Cells whose outputs keep
# 60 ps go back to LVT while each keeps 45 ps, to a share of 33%. The flow's
# own recovery step reports power without naming a corner, which stops with
# two corners loaded, and the repair's power recovery changed no cell here.
set ::vt_share_aim  33.0
set ::vt_swap_slack 60
set ::vt_keep_slack 45
estimate_parasitics -global_routing
source [file join [file dirname [info script]] vt_recover.tcl]
report_worst_slack -max
report_worst_slack -min
