# ----------------------------------------------------------------------------
# clock_trunks.tcl    routed length of each clock trunk against its span
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (a routed database) and TRUNK_LIMIT, the largest
# ratio of a trunk's routed wire to the half perimeter of its pins. Trunks
# shorter than 20 um are listed but not judged. Prints TRUNK CHECK PASS or
# FAIL.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set limit $::env(TRUNK_LIMIT)

set failed 0
set judged 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clock_trunk_* $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL  $name has no routed wire"
    incr failed
    continue
  }
  set length [expr {[ord::dbu_to_microns [$wire getLength]]}]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    puts "FAIL  $name has fewer than two pins"
    incr failed
    continue
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set ratio [expr {$length / max($span, 0.001)}]
  set verdict "    "
  if {$span >= 20.0} {
    incr judged
    if {$ratio > $limit} {
      set verdict FAIL
      incr failed
    }
  }
  puts [format "%s  %-30s wire %7.1f um  span %7.1f um  ratio %.2f" $verdict $name $length $span $ratio]
}
if {$judged == 0} {
  puts "FAIL  no trunk of 20 um or more"
  incr failed
}
if {$failed} {
  puts "TRUNK CHECK FAIL ($failed of the trunks over $limit)"
  exit 1
}
puts "TRUNK CHECK PASS ($judged trunks within $limit of their span)"
