# ----------------------------------------------------------------------------
# cts_pre.tcl    macro clock pins off the tree, clock wire values
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Macro clock pins
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. They are taken off the clock net here and hung
# early on the register tree after it is built (cts_post.tcl).
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} continue
  $pin disconnect
  incr detached
}
puts "cts_pre: $detached macro clock pins detached"

# Clock wires
# The tree runs on M5 and above, whose resistance is a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Clock trunk
# The planned trunk with its avenue taps is built, and the tree builder
# builds below the taps alone (run record clock_trunk). CLOCK_TRUNK = 0
# leaves the whole tree to the tree builder.
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  append ::env(CTS_ARGS) " -clk_nets [list $tap_nets]"
}
