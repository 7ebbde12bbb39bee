# ----------------------------------------------------------------------------
# clock_balance.tcl    delays that balance the clock taps
# ----------------------------------------------------------------------------

# The trunk's script and the hook after the tree share these. The taps and
# macro clocks to balance, and the delays found, stand in ::clock_tap_nets,
# ::clock_macro_nets, ::clock_balanced, ::clock_delays and ::clock_sizes.

# Delay buffers, the first the usual one. The low-Vt flavour loses less of
# its delay at the fast corner, nearer to the trees below the taps, whose
# wires lose none.
set ::clock_delay_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L
                         BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                         BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                         BUFx24_ASAP7_75t_SL}

# Each macro's clock arrives this much before the registers' mean at each
# corner, which covers most of the macro's 50 ps input hold.
set ::macro_clock_lead {slow 40.0 fast 30.0}

# Wires are estimated from placement, or from global routes where a stage
# has them (::clock_balance_estimate -global_routing).
if {![info exists ::clock_balance_estimate]} {
  set ::clock_balance_estimate -placement
}

# Rising arrival at a pin at a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 44 "no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_register_clock $iterm]} {
      lappend sinks "[[$iterm getInst] getName]/CLK"
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    }
  }
  return $sinks
}

# Mean arrival at a corner at the registers below a tap, from at most 24
# of them, or at a macro's clock pin
proc tap_arrival {block name corner} {
  set sinks [tree_sinks [$block findNet $name]]
  if {![llength $sinks]} {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks "[[$iterm getInst] getName]/clk"
      }
    }
  }
  set stride [expr {max(1, [llength $sinks] / 24)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $sinks]} {incr i $stride} {
    set total [expr {$total + [clock_arrival [lindex $sinks $i] $corner]}]
    incr count
  }
  expr {$total / $count}
}

# Mean arrival at the registers at a corner, from the taps' samples
proc register_mean {block taps corner} {
  set total 0.0
  set count 0
  foreach name $taps {
    set sinks [llength [tree_sinks [$block findNet $name]]]
    set total [expr {$total + $sinks * [tap_arrival $block $name $corner]}]
    incr count $sinks
  }
  expr {$total / $count}
}

# Delay buffer ahead of a tap
proc delay_tap {block name index} {
  set tap   [$block findInst ${name}_buffer]
  set input [$tap findITerm A]
  set net   [clock_net ${name}_delay_$index]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_delay_cells 0]] ${name}_delay_${index}_buffer]
  [$inst findITerm A] connect [$input getNet]
  [$inst findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $inst setLocation {*}[$tap getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Size of a delay buffer by its place in the list
proc size_delay {block name index size} {
  [$block findInst ${name}_delay_${index}_buffer] swapMaster [[ord::get_db] findMaster [lindex $::clock_delay_cells $size]]
}

# Last delay ahead of a tap taken out
proc remove_delay {block name index} {
  set input [[$block findInst ${name}_buffer] findITerm A]
  set delay [$block findInst ${name}_delay_${index}_buffer]
  set feed  [[$delay findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy [$block findNet ${name}_delay_$index]
}

# Delays of every tap, with the sizes found for them
proc place_delays {block delays sizes} {
  set cells {}
  dict for {name count} $delays {
    lassign [dict get $sizes $name] first size
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells [delay_tap $block $name $index]
      if {$index >= $first} {
        size_delay $block $name $index $size
      }
    }
  }
  return $cells
}

# Miss of a tap against its aims, in slow-corner picoseconds: the fast
# corner's miss counts by the ratio of the corners' insertion delays
proc miss {arrivals aims name} {
  set slow [expr {[dict get $arrivals $name slow] - [dict get $aims $name slow]}]
  set fast [expr {[dict get $arrivals $name fast] - [dict get $aims $name fast]}]
  list $slow [expr {$fast * $::corner_ratio}]
}

proc tap_arrivals {block name} {
  dict create slow [tap_arrival $block $name slow] fast [tap_arrival $block $name fast]
}

# Aims of the macro clocks, the lead ahead of the registers' mean
proc macro_aims {block taps names aims} {
  set mean [dict create]
  foreach corner {slow fast} {
    dict set mean $corner [expr {[register_mean $block $taps $corner] - [dict get $::macro_clock_lead $corner]}]
  }
  foreach name $names {
    dict set aims $name $mean
  }
  return $aims
}

# Misses of both corners together
proc cost {arrivals aims name} {
  lassign [miss $arrivals $aims $name] slow fast
  expr {abs($slow) + abs($fast)}
}

# Delays in or out at the end of each tap's chain, one at a time, while a
# step lessens the two corners' misses, each tap in one direction only; then
# the delays of each tap, the last one alone or all together, take the
# flavour and size that bring it nearest to its aims at both corners. The
# aims are the latest tap without delay, and for each macro the lead
# ahead of the registers' mean.
proc balance_taps {block} {
  set arrivals [dict create]
  set latest ""
  foreach name $::clock_balanced {
    dict set arrivals $name [tap_arrivals $block $name]
    if {[dict get $::clock_delays $name] == 0 && $name in $::clock_tap_nets} {
      if {$latest eq "" || [dict get $arrivals $name slow] > [dict get $arrivals $latest slow]} {
        set latest $name
      }
    }
  }
  set target [dict get $arrivals $latest]
  utl::info FLW 48 [format "clock balance: taps aimed at %s, %.1f ps slow, %.1f ps fast" \
    $latest [dict get $target slow] [dict get $target fast]]
  set ::corner_ratio [expr {[dict get $target slow] / [dict get $target fast]}]
  set aims [dict create]
  foreach name $::clock_tap_nets {
    dict set aims $name $target
  }
  set aims [macro_aims $block $::clock_tap_nets $::clock_macro_nets $aims]

  set steps   [dict create]
  set moves   [dict create]
  set pending $::clock_balanced
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set count [dict get $::clock_delays $name]
      lassign [miss $arrivals $aims $name] slow fast
      lassign [expr {[dict exists $steps $name] ? [dict get $steps $name] : {20.0 19.0}}] step_slow step_fast
      set move  [expr {[dict exists $moves $name] ? [dict get $moves $name] : 0}]
      set now   [expr {abs($slow) + abs($fast)}]
      set later [expr {abs($slow + $step_slow) + abs($fast + $step_fast)}]
      set less  [expr {abs($slow - $step_slow) + abs($fast - $step_fast)}]
      if {$later < $now && $move >= 0} {
        dict incr ::clock_delays $name
        delay_tap $block $name [dict get $::clock_delays $name]
        dict set moves $name 1
      } elseif {$less < $now && $count > 0 && $move <= 0} {
        remove_delay $block $name $count
        dict incr ::clock_delays $name -1
        dict set moves $name -1
      } else {
        continue
      }
      lappend next $name
    }
    detailed_placement
    estimate_parasitics $::clock_balance_estimate
    foreach name $next {
      lassign [miss $arrivals $aims $name] slow fast
      dict set arrivals $name [tap_arrivals $block $name]
      lassign [miss $arrivals $aims $name] new_slow new_fast
      dict set steps $name [list [expr {abs($new_slow - $slow)}] [expr {abs($new_fast - $fast)}]]
    }
    set pending $next
  }
  set aims [macro_aims $block $::clock_tap_nets $::clock_macro_nets $aims]
  foreach name $::clock_balanced {
    lassign [miss $arrivals $aims $name] slow fast
    utl::info FLW 49 [format "clock balance: %-32s %2d delays, miss %6.1f ps slow, %6.1f ps fast" \
      $name [dict get $::clock_delays $name] $slow [expr {$fast / $::corner_ratio}]]
  }

  set best [dict create]
  dict for {name count} $::clock_delays {
    if {$count == 0} continue
    dict set best $name [list [cost $arrivals $aims $name] {*}[dict get $::clock_sizes $name]]
  }
  foreach first {last all} {
    for {set size 0} {$size < [llength $::clock_delay_cells]} {incr size} {
      dict for {name count} $::clock_delays {
        for {set index 1} {$index <= $count} {incr index} {
          size_delay $block $name $index [expr {$index == $count || $first eq "all" ? $size : 0}]
        }
      }
      estimate_parasitics $::clock_balance_estimate
      dict for {name count} $::clock_delays {
        if {$count == 0} continue
        set value [cost [dict create $name [tap_arrivals $block $name]] $aims $name]
        if {$value < [lindex [dict get $best $name] 0]} {
          dict set best $name [list $value [expr {$first eq "all" ? 1 : $count}] $size]
        }
      }
    }
  }
  dict for {name count} $::clock_delays {
    if {$count == 0} continue
    dict set ::clock_sizes $name [lrange [dict get $best $name] 1 2]
    lassign [dict get $::clock_sizes $name] first size
    for {set index 1} {$index <= $count} {incr index} {
      size_delay $block $name $index [expr {$index >= $first ? $size : 0}]
    }
  }
  estimate_parasitics $::clock_balance_estimate
  return $target
}
