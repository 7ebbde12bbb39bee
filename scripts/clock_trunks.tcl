# ----------------------------------------------------------------------------
# clock_trunks.tcl    routed length of each clock trunk against its span
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (a routed database) and TRUNK_LIMIT, the largest
# ratio of a trunk's routed wire to its span, the shortest rectilinear
# spanning tree of its pins. For two pins that is their half perimeter. The
# grade's avenue taps feed a cluster of clones beside the tap and a macro tap
# 70 um south, which the half perimeter understates by the cluster's own
# wire. Trunks shorter than 20 um are listed but not judged. Prints TRUNK
# CHECK PASS or FAIL.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set limit $::env(TRUNK_LIMIT)

# Every trunk cell under its name, so that no trunk goes unjudged
source [file join [file dirname [info script]] clock_names.tcl]
stop_on_name_faults [clock_name_faults $block]

# Shortest rectilinear spanning tree of points, in database units
proc spanning_length {xs ys} {
  set count [llength $xs]
  set best [lrepeat $count Inf]
  set inside [lrepeat $count 0]
  lset best 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} {
        set next $i
      }
    }
    lset inside $next 1
    set total [expr {$total + [lindex $best $next]}]
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      set distance [expr {abs([lindex $xs $i] - [lindex $xs $next]) + abs([lindex $ys $i] - [lindex $ys $next])}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}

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
  set perimeter [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set span [ord::dbu_to_microns [spanning_length $xs $ys]]
  set ratio [expr {$length / max($span, 0.001)}]
  set verdict "    "
  if {$span >= 20.0} {
    incr judged
    if {$ratio > $limit} {
      set verdict FAIL
      incr failed
    }
  }
  puts [format "%s  %-30s wire %7.1f um  span %7.1f um  ratio %.2f  half perimeter %7.1f um" \
    $verdict $name $length $span $ratio $perimeter]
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
