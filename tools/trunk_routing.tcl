# ----------------------------------------------------------------------------
# trunk_routing.tcl    clock trunks routed first, within a length bound
# ----------------------------------------------------------------------------

# The square's avenues carry some 60 vertical M7 wires at mid-height, and in
# runs sq5 to sq14 the routers sent one avenue trunk or another around them,
# 9 to 17% over its span. Each trunk of 20 um or more gets a length bound
# of 5% over the shortest rectilinear tree of its pins. laypnr's
# set_net_routing takes the bound, and its routers then take the net first
# and let it give way last. The flow's square settings name this hook.
set block [ord::get_db_block]

proc spanning_length {points} {
  set count [llength $points]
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
    lassign [lindex $points $next] x0 y0
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}

set bounded 0
foreach net [$block getNets] {
  if {![string match clock_trunk_* [$net getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] < 2} continue
  set span [ord::dbu_to_microns [spanning_length $points]]
  if {$span < 20.0} continue
  set_net_routing -max_length [format %.2f [expr {1.05 * $span}]] [get_nets [$net getName]]
  incr bounded
}
utl::info FLW 84 "trunk routing: $bounded clock trunks bounded to 5% over their span"
