# ----------------------------------------------------------------------------
# break_used.tcl    metal change with a used spare input back on its tie
# ----------------------------------------------------------------------------

# Run in the layout tool with ODB_FILE, a layout with a logic change in
# spares, and BROKEN_ODB_FILE. Input A of the first used spare NOR2 goes
# back onto its cluster's tie net, and its output keeps driving its load.
source [file join [file dirname [file normalize [info script]]] .. .. flow spare_plan.tcl]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set pin A

# Used NOR2s, by name
set used {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_nor2_[0-9]+$} [$inst getName] -> cluster]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    lappend used [list [$inst getName] $cluster]
  }
}
if {![llength $used]} {
  puts "no spare NOR2 drives a load"
  exit 1
}
lassign [lindex [lsort -index 0 $used] 0] cell cluster
set inst [$block findInst $cell]

# Original tie net of the function
set level [expr {"nor2" in $::spare_tied_high ? "high" : "low"}]
set tie [$block findNet ${cluster}_$level]
if {$tie eq "NULL"} {
  puts "no tie net ${cluster}_$level"
  exit 1
}
set iterm [$inst findITerm $pin]
set net [$iterm getNet]
if {$net eq "NULL" || $net eq $tie} {
  puts "$cell/$pin is not on a logic net"
  exit 1
}

# The cell and its tie net are dont_touch, which bars the edit
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $tie
$inst setDoNotTouch 1
$tie setDoNotTouch 1

puts "$cell/$pin moved from [$net getName] back to [$tie getName], its output still driving its load"
write_db $::env(BROKEN_ODB_FILE)
