# ----------------------------------------------------------------------------
# config_1g6.mk    layout flow settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The tap delays are corrected again on the global routes of the built tree.
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tap_balance_route.tcl
