# ----------------------------------------------------------------------------
# config.mk    layout flow settings of mainmast_wsr on asap7
# ----------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME             = mainmast_wsr
export DESIGN_NICKNAME         = mainmast_wsr
export PLATFORM                = asap7

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------

# LVT is the base flavour and gives the flops and clock buffers; SLVT is
# there for repair.
export ASAP7_USE_VT            = LVT SLVT
export CORNER                  = WC

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(LIB_DIR)/fakeram_256x64.lib

# Setup at the slow corner, hold at the fast one. The macro has one view,
# which serves both.
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_GEOMETRY      = $(FLOW_DIR)/floorplan.tcl
export DIE_AREA                = $(shell tclsh $(FLOORPLAN_GEOMETRY) die)
export CORE_AREA               = $(shell tclsh $(FLOORPLAN_GEOMETRY) core)

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/cell_use.tcl

# Pins are placed by interface while the floorplan is made, so the flow's
# own pin placement step is left out.
export FOOTPRINT_TCL           = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO        = 1 1
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1

export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.65
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/repair_place.tcl
export TNS_END_PERCENT         = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's own repair is left out: the hook after the tree reads the port
# budgets against the built tree first, then repairs.
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
# Repair aims past zero: routing took about 8 ps of setup from the global
# route's estimate, and sign-off's extraction may take more.
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_report.tcl
