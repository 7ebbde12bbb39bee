# ----------------------------------------------------------------------------
# config_1g6.mk    layout flow settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# After global routing, cells with slack to spare go back to LVT, and the
# tap delays are corrected again on the global routes of the built tree.
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_1g6.tcl
