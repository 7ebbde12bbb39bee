# ----------------------------------------------------------------------------
# cell_use.tcl    barred cells for the floorplan's repair
# ----------------------------------------------------------------------------

# The flow bars its DONT_USE_CELLS only from global placement on, so the
# floorplan's repair would take the weak fractional cells that the platform
# keeps out for routing.
set_dont_use $::env(DONT_USE_CELLS)
