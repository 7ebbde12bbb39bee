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
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/repair_place.tcl
export TNS_END_PERCENT         = 100
