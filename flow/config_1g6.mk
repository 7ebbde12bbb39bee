# ----------------------------------------------------------------------------
# config_1g6.mk    layout flow settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each avenue has a tap of its own for every gate, so a chain takes one
# avenue after another within its band (flow/scan_stitch.tcl).
export SCAN_BY_AVENUE          = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One trunk for every domain, with each clock gate cloned at the avenue taps
# of its registers (flow/clock_gate_taps.tcl)
export CLOCK_GATES_AT_TAPS     = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# After global routing, cells with slack to spare go back to LVT, and the
# tap delays are corrected again on the global routes of the built tree.
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_1g6.tcl
