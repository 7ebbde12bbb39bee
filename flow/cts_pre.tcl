# ----------------------------------------------------------------------------
# cts_pre.tcl    macro clock pins off the tree, clock wire values
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Macro clock pins
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. They are taken off the clock net here and
# given clocks of their own from the trunk.
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} continue
  $pin disconnect
  incr detached
}
puts "cts_pre: $detached macro clock pins detached"

# Spare clusters
# Where the flow settings ask (SPARE_CELLS_FIRM), the clusters keep the
# places that detailed placement gave them. Hold buffers inserted after
# global routing in a full avenue otherwise push a cluster's cells apart.
if {[info exists ::env(SPARE_CELLS_FIRM)] && $::env(SPARE_CELLS_FIRM)} {
  set held 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "cts_pre: $held spare cells held where they were placed"
}

# Clock wires
# Clock nets are routed on M6 and M7 (flow/clock_trunk.tcl), whose
# resistance is a quarter of the platform's estimate for clock wires.
set_wire_rc -clock -layer M6

# Macro clocks
# The buffer beside each clock pin keeps the clearance below from the
# macro's halo. The lead of the macro clocks is set with the balance
# (flow/clock_balance.tcl).
set ::macro_clock_buffer        BUFx8_ASAP7_75t_L
set ::macro_clock_pin_clearance 1.2

# Clock trunk
# The planned trunk with its avenue taps is built, and the tree builder
# builds below the taps alone (run record clock_trunk).
source [file join [file dirname [info script]] clock_trunk.tcl]
append ::env(CTS_ARGS) " -clk_nets [list $tap_nets]"
