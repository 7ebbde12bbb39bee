# ----------------------------------------------------------------------------
# regions_square.tcl    port fences and strip density of the square
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] regions.tcl]

# Strip density
# The strips hold about 6,800 um2 against 9,900 um2 of avenues, and the
# placer filled them to 76% and 77% while AV4 and AV5 stood at 59% and 53%.
# A density bound over each strip sends the correlator, energy and readout
# cells that it cannot hold into the avenues beside their macros.
set strip_density 70
set macro_y1 [expr {$macro_y0 + $stack_height}]
create_blockage -region [list $core_x0 $core_y0 $core_x1 $macro_y0] -max_density $strip_density
create_blockage -region [list $core_x0 $macro_y1 $core_x1 $core_y1] -max_density $strip_density
