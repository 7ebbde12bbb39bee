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
