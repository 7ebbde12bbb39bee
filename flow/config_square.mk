# ----------------------------------------------------------------------------
# config_square.mk    layout flow settings of the square derivative
# ----------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Nine columns of four macros in a square of the 2:1 part's area
export FLOORPLAN_GEOMETRY      = $(FLOW_DIR)/floorplan_square.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/regions_square.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each avenue has a tap of its own for every gate, so a chain takes one
# avenue after another within its band (flow/scan_stitch.tcl).
export SCAN_BY_AVENUE          = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_square.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One trunk for every domain, with each clock gate cloned at the avenue taps
# of its registers (flow/clock_gate_taps.tcl)
export CLOCK_GATES_AT_TAPS     = 1

# The spare clusters keep their placed sites from the tree on: in run sq10
# the hold buffers of AV4 pushed a cluster's cells 5.4 um from its centre,
# past the spares check's 5 um (flow/cts_pre.tcl).
export SPARE_CELLS_FIRM        = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The clock trunks are routed first, each within 5% of its span, in both
# routers (tools/trunk_routing.tcl).
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route_pre_square.tcl
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/../tools/trunk_routing.tcl

# After global routing, the tap delays are corrected on the global routes of
# the built tree, and the paths are repaired on the result.
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_square.tcl

# Hold is repaired once, on the clock corrected after global routing, so
# that no buffer is kept for a clock that has since moved. The tree's hook
# repairs setup only, and the flow's own repair after global routing gives
# way to the hook's (flow/tap_balance_route.tcl).
export HOLD_REPAIR_AT_ROUTE    = 1

# Setup is aimed 25 ps past zero, where the 2:1 part aims 15: run sq5 met
# +19.7 ps at global route and +17.9 ps at sign-off, under the square's aim
# of +20 ps. Hold is aimed 15 ps past zero, where the 2:1 part aims 10: with
# one repair on the global routes' estimate, run sq6 met +9.9 ps there and
# +2.9 ps at sign-off, under the aim of +6 ps.
export SETUP_SLACK_MARGIN      = 25
export HOLD_SLACK_MARGIN       = 15
export SKIP_INCREMENTAL_REPAIR = 1
