# ----------------------------------------------------------------------------
# global_route.tcl    layer capacities for global routing
# ----------------------------------------------------------------------------

# The platform reserves a quarter of every layer, which left overflow over
# the north strip and the avenues while the detailed router found room.
# M2 keeps a little more in reserve for pin access.
set_global_routing_layer_adjustment M2    0.15
set_global_routing_layer_adjustment M3-M7 0.10
