# ----------------------------------------------------------------------------
# global_route_pre_square.tcl    square's settings ahead of global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] .. tools trunk_routing.tcl]
