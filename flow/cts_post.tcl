# ----------------------------------------------------------------------------
# cts_post.tcl    macro clocks on the register tree, budgets and repair
# ----------------------------------------------------------------------------

# Each macro's clock arrives this much before the registers' mean, which
# covers most of the macro's 50 ps input hold.
# Each column of three macros has a buffer of its own, whose delay into
# the wire and the pins' 75 fF is taken as below at the slow corner. The
# buffer keeps the clearance below from the macro's halo.
set ::macro_clock_lead          40.0
set ::macro_clock_buffer        BUFx16f_ASAP7_75t_L
set ::macro_clock_buffer_delay  40.0
set ::macro_clock_wire_rate     0.2
set ::macro_clock_pin_clearance 1.2

source [file join [file dirname [info script]] macro_clock.tcl]

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, so the constraints
# are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

set ::port_buffer_cell BUFx4_ASAP7_75t_L
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
