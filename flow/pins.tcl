# ----------------------------------------------------------------------------
# pins.tcl    port pins by interface on the west, east and north edges
# ----------------------------------------------------------------------------

source $::env(FLOORPLAN_GEOMETRY)

# Edge pins run on M4 (west and east) and M5 (north), within the M1 to M7
# signal layers; M8 and M9 carry only the SoC's grid.
set edge_layer  M4
set north_layer M5
set track_step  0.048

# Ports of a bus, in bit order
proc port_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# ----------------------------------------------------------------------------
# West stream
# ----------------------------------------------------------------------------

# Beside the capture registers in AV0, centred on the macro columns
set west_ports [concat \
  w_valid w_sos w_eos [port_bits w_tag*] \
  [port_bits w_sample0*] [port_bits w_sample1*] \
  [port_bits w_soft0*] [port_bits w_soft1*]]
set pitch [expr {40 * $track_step}]
set y [expr {$macro_y0 + $stack_height / 2 + $pitch * ([llength $west_ports] - 1) / 2}]
foreach port $west_ports {
  place_pin -pin_name $port -layer $edge_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# ----------------------------------------------------------------------------
# East port
# ----------------------------------------------------------------------------

# Beside the east port registers in AV6; the handshake and marks first,
# then the soft values and the decision record
set east_ports [concat \
  e_ready e_valid e_sop e_eop e_resp \
  [port_bits e_data*] [port_bits e_decision*]]
set pitch [expr {16 * $track_step}]
set y [expr {$macro_y0 + $stack_height / 2 + $pitch * ([llength $east_ports] - 1) / 2}]
foreach port $east_ports {
  place_pin -pin_name $port -layer $edge_layer -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# clk in the middle, where the clock trunk is fed, with the reset, the test
# controls and the BIST pins beside it
set middle [expr {($core_x0 + $core_x1) / 2}]
set pitch  [expr {20 * $track_step}]
set north_ports [concat \
  bist_start bist_done bist_fail [port_bits bist_fail_macro*] \
  rst_n test_mode scan_en]
set x [expr {$middle - $pitch * ([llength $north_ports] + 1) / 2}]
foreach port $north_ports {
  if {$port eq "rst_n"} {
    place_pin -pin_name clk -layer $north_layer -location [list $x $die_y1] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  place_pin -pin_name $port -layer $north_layer -location [list $x $die_y1] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Each scan chain's pins above the sixteenth of the width that it covers
set band [expr {($core_x1 - $core_x0) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $band}]
  place_pin -pin_name scan_in\[$chain\]  -layer $north_layer \
    -location [list [expr {$x - 1.0}] $die_y1] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $north_layer \
    -location [list [expr {$x + 1.0}] $die_y1] -force_to_die_boundary
}
