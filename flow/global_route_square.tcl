# ----------------------------------------------------------------------------
# global_route_square.tcl    tap balance of the square derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tap_balance_route.tcl]
report_worst_slack -max
report_worst_slack -min
