# ----------------------------------------------------------------------------
# port_buffers.tcl    a buffer between every port and its logic
# ----------------------------------------------------------------------------

# Setup repair takes out port buffers where that gains time, and the scan
# outputs, stitched after the ports were buffered, had none. Each port whose
# net meets a cell other than a buffer gets one of its own, kept from later
# repair.
set block [ord::get_db_block]
set added 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set name [$term getName]
  if {$name eq "clk"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  # An input's buffer goes after the port, an output's before it
  set label [string map {[ _ ] ""} $name]
  if {[$term getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  } else {
    insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_ports $name] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  }
  incr added
}
if {$added} {
  set_dont_touch [get_cells port_buffer_*]
}
puts "port_buffers: $added ports buffered"
