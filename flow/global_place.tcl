# ----------------------------------------------------------------------------
# global_place.tcl    scan chains, then spare cells, after global placement
# ----------------------------------------------------------------------------

# The chains are stitched before the spares exist, so that no spare flop
# joins a chain.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
