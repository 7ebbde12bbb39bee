# ----------------------------------------------------------------------------
# break_input.tcl    final layout with one spare input left floating
# ----------------------------------------------------------------------------

# Run in the layout tool with ODB_FILE and BROKEN_ODB_FILE.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set cell spare_av3_4_nand2_1
set inst [$block findInst $cell]
if {$inst eq "NULL"} {
  puts "no cell $cell"
  exit 1
}
set pin [$inst findITerm B]
set net [$pin getNet]
if {$net eq "NULL"} {
  puts "$cell/B is already unconnected"
  exit 1
}

# The cell and its tie net are dont_touch, which bars the edit
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1

puts "$cell/B taken off [$net getName]"
write_db $::env(BROKEN_ODB_FILE)
