# ----------------------------------------------------------------------------
# repair_place.tcl    setup repair on the detailed placement
# ----------------------------------------------------------------------------

# The flow repairs timing only after the clock tree. Repairing here as well
# lets the tree start from a placement that meets the clock with ideal
# clocks, and the placed figures then show what placement left. The flow
# bars no cells in this step, so the hook bars its list again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
