# ----------------------------------------------------------------------------
# macro_clock.tcl    macro clock pins hung early on the register tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
estimate_parasitics -placement

# Arrival at a pin at the slow corner, midway between early and late, in ps
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# Nets of the tree from the clk port. Buffers on ungated nets are the
# places where a macro may join; the gated branches count for the mean.
set root [[$block findBTerm clk] getNet]
set candidates_out {}
set register_pins {}
set pending [list [list $root 1]]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net ungated
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $cell]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend register_pins [pin_name $iterm]
      }
      continue
    }
    if {![regexp {^(BUF|INV|ICG)} $cell]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set gated [expr {!$ungated || [string match ICG* $cell]}]
      lappend pending [list [$out getNet] [expr {!$gated}]]
      if {!$gated && [string match BUF* $cell]} {
        lappend candidates_out $out
      }
    }
  }
}

# Mean arrival at the registers' clock pins, gated ones included
set total 0.0
set count 0
foreach pin $register_pins {
  set time [clock_arrival $pin]
  if {$time eq ""} continue
  set total [expr {$total + $time}]
  incr count
}
if {$count == 0} {
  utl::error FLW 10 "no register clock arrival found on the tree"
}
set mean [expr {$total / $count}]
puts [format "macro_clock: %d registers, mean arrival %.1f ps" $count $mean]

set candidates {}
foreach out $candidates_out {
  set time [clock_arrival [pin_name $out]]
  if {$time eq ""} continue
  lappend candidates [list $out $time {*}[center [[$out getInst] getBBox]]]
}
puts "macro_clock: [llength $candidates] buffers on ungated nets"

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# A macro's clock pin loads 25 fF, so the three macros of a column share a
# buffer of their own. The buffer's input takes the nearest ungated net
# whose driver arrives within a window around the lead before the mean,
# less the buffer's delay; nets off the window are taken only where none
# is within it. The buffer stands at its column, since a long wire into the
# 75 fF of the pins cost about a picosecond a micron; the wire into the
# buffer costs less, and is counted at the rate below. The register tree
# then sees one small load per column and keeps its balance.
set buffer_master [[ord::get_db] findMaster $::macro_clock_buffer]

# Nearest candidate whose driver, with the wire to the buffer, arrives
# within a window of the target
proc nearest_driver {candidates target x y} {
  foreach window {10 20 40 400} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate out time cx cy
      set cost [expr {abs($cx - $x) + abs($cy - $y)}]
      if {abs($time + $::macro_clock_wire_rate * $cost - $target) > $window} continue
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 11 "no tree buffer arrives near $target ps"
}

# Columns by the x of their clock pins
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} continue
  lassign [center [$pin getBBox]] x y
  dict lappend columns [format %.2f $x] [list $inst $pin $y]
}

# Ground straps on M5, by their centres
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend ground_straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set ground_straps [lsort -real -unique $ground_straps]
if {![llength $ground_straps]} {
  utl::error FLW 12 "no ground straps on M5"
}

# Nearest strap on the avenue side of a column's clock pins
proc avenue_strap {straps pin_x west clearance} {
  if {$west} {
    set found ""
    foreach strap $straps {
      if {$strap <= $pin_x - $clearance} { set found $strap }
    }
  } else {
    set found ""
    foreach strap [lreverse $straps] {
      if {$strap >= $pin_x + $clearance} { set found $strap }
    }
  }
  if {$found eq ""} {
    utl::error FLW 13 "no ground strap beside the clock pins at $pin_x"
  }
  return $found
}
set half_width [expr {[ord::dbu_to_microns [$buffer_master getWidth]] / 2.0}]

set macro_aim [expr {$mean - $::macro_clock_lead}]
set target [expr {$macro_aim - $::macro_clock_buffer_delay}]
set index 0
set picked {}
dict for {x members} $columns {
  set ys [lmap member $members {lindex $member 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  lassign [nearest_driver $candidates $target $x $y] out time cx cy

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$out getNet]
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [lindex $member 1] connect $net
    lappend picked [list [lindex $member 0] $time [expr {abs($cx - $x) + abs($cy - [lindex $member 2])}]]
  }
  # Each buffer draws about 0.1 mA, so it stands over the nearest ground
  # strap of its avenue, where the rails' via stack is, and the two columns
  # that face one avenue put theirs four rows apart, each on a rail pair of
  # its own. Two buffers on one rail, 4 um from its stack, gave the worst
  # static drop of the die.
  set r0 [expr {[[lindex $members 0 0] getOrient] eq "R0"}]
  set strap_x [avenue_strap $ground_straps $x $r0 [expr {$half_width + $::macro_clock_pin_clearance}]]
  set rise [expr {$r0 ? 1.08 : -1.08}]
  $buffer setLocation [ord::microns_to_dbu [expr {$strap_x - $half_width}]] [ord::microns_to_dbu [expr {$y + $rise}]]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

estimate_parasitics -placement
set leads {}
foreach item $picked {
  lassign $item inst time distance
  set lead [expr {$mean - [clock_arrival "[$inst getName]/clk"]}]
  puts [format "macro_clock: %-48s %6.1f ps early, driver at %6.1f ps, %5.1f um away" \
    [$inst getName] $lead $time $distance]
  lappend leads $lead
}
set leads [lsort -real $leads]
puts [format "macro_clock: %d macro clocks %.1f to %.1f ps before the registers' mean" \
  [llength $leads] [lindex $leads 0] [lindex $leads end]]
