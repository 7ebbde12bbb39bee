# ----------------------------------------------------------------------------
# cts_post.tcl    port budgets against the built tree, and repair
# ----------------------------------------------------------------------------

# Tap balance
# The tree builder's own run builds other trees than its trials did, by up
# to 30 ps at a tap, so the taps' delays are corrected on the built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst $::clock_trunk_cells {
  $inst setDoNotTouch 0
}
balance_taps [ord::get_db_block]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_.*_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
detailed_placement

# The port budgets count from the tree's mean arrival, so the constraints
# are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A layout that repairs hold once, on the clock corrected after global
# routing (HOLD_REPAIR_AT_ROUTE), repairs only setup here.
estimate_parasitics -placement
if {[info exists ::env(HOLD_REPAIR_AT_ROUTE)] && $::env(HOLD_REPAIR_AT_ROUTE)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

set ::port_buffer_cell BUFx4_ASAP7_75t_L
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
