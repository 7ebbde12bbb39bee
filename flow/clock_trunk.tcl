# ----------------------------------------------------------------------------
# clock_trunk.tcl    clock root, trunks and avenue taps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set root_cell   BUFx24_ASAP7_75t_L
set stage_cell  BUFx2_ASAP7_75t_L
set driver_cell BUFx16f_ASAP7_75t_L
set split_cell  BUFx16f_ASAP7_75t_L
set tap_cell    BUFx12f_ASAP7_75t_L

# Delay buffers, the first the usual one
set ::clock_delay_cells {BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                         BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                         BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer centred on x, with its foot on y, legalized later. A cell takes
# the name of the net it drives with _buffer added, since a netlist may not
# give a cell and a net one name.
proc clock_buffer {master name input output x y} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  move_cell $inst $x $y
  return $inst
}

proc move_cell {inst x y} {
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2.0}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Outline, avenues and regions
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
lassign [box_center [[lindex [$clock_port getBPins] 0] getBBox]] root_x

# Macro columns, merged where they touch into the back-to-back pairs
set columns {}
set macro_y0 1e9
set macro_y1 -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
  set macro_y0 [expr {min($macro_y0, [microns [$box yMin]])}]
  set macro_y1 [expr {max($macro_y1, [microns [$box yMax]])}]
}
set pairs {}
foreach column [lsort -real -index 0 -unique $columns] {
  lassign $column west east
  if {[llength $pairs] && abs([lindex $pairs end 1] - $west) < 0.01} {
    lset pairs end 1 $east
  } else {
    lappend pairs [list $west $east]
  }
}

# An avenue lies between two pairs, or between a pair and the core's edge.
# Its region reaches to the middle of the pairs on either side, strips
# included.
set avenues {}
set seams {}
set west $core_x0
foreach pair $pairs {
  lappend avenues [list $west [lindex $pair 0]]
  lappend seams [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  set west [lindex $pair 1]
}
lappend avenues [list $west $core_x1]

proc region_of {seams x} {
  set index 0
  foreach seam $seams {
    if {$x < $seam} break
    incr index
  }
  return $index
}

set north_y [expr {($macro_y1 + $core_y1) / 2.0}]
set root_y  [expr {$core_y1 - 1.5}]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Domain name from the gate's instance, g_bist[2].u_bist_clock_gate giving
# bist_2
proc domain_name {gate} {
  set name [string map {\\ {}} [$gate getName]]
  regexp {([A-Za-z0-9_]+)_clock_gate} $name -> unit
  regsub {^u_} $unit {} unit
  if {[regexp {\[([0-9]+)\]} $name -> index]} {
    append unit _$index
  }
  return $unit
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"}
}

set domains [dict create ungated {gate {} sinks {}}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} {
    set sinks {}
    foreach load [[$gated getNet] getITerms] {
      if {$load eq $gated} continue
      if {![is_register_clock $load]} {
        utl::error FLW 40 "clock gate [$inst getName] drives [$load getName], not a register"
      }
      lappend sinks $load
    }
    dict set domains [domain_name $inst] [dict create gate $inst sinks $sinks]
  } elseif {[is_register_clock $iterm]} {
    dict with domains ungated {lappend sinks $iterm}
  } elseif {![$iterm isOutputSignal]} {
    utl::error FLW 41 "clock port drives [[$inst getMaster] getName] [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

set root_net    [clock_net clock_trunk_root]
set trunk_cells [list [clock_buffer $root_cell clock_trunk_root $port_net $root_net $root_x $root_y]]
set trunk_nets  [list $port_net $root_net]
set tap_nets    {}

# ----------------------------------------------------------------------------
# Trunks and taps
# ----------------------------------------------------------------------------

# Each clock gate stands beside the root and drives a trunk of its own,
# since the gated registers of most units spread over the whole die. The
# ungated registers pass a buffer where the others pass their gate, so that
# every register lies equally deep below the root. The gates stay free of
# set_dont_touch, so that repair can still buffer their enables.
dict for {domain content} $domains {
  set gate  [dict get $content gate]
  set sinks [dict get $content sinks]
  if {![llength $sinks]} continue

  if {$gate eq ""} {
    set source [clock_net clock_trunk_${domain}_stage]
    lappend trunk_cells [clock_buffer $stage_cell clock_trunk_${domain}_stage $root_net $source $root_x $root_y]
  } else {
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $root_net
    move_cell $gate $root_x $root_y
    set source [[$gate findITerm GCLK] getNet]
  }
  lappend trunk_nets $source

  set trunk [clock_net clock_trunk_$domain]
  lappend trunk_cells [clock_buffer $driver_cell clock_trunk_$domain $source $trunk $root_x $root_y]
  lappend trunk_nets $trunk

  # Sinks by region
  set groups [dict create]
  foreach sink $sinks {
    lassign [box_center [[$sink getInst] getBBox]] x y
    dict lappend groups [region_of $seams $x] $sink
  }

  # Taps above the avenues, each half of the trunk split at the middle of
  # its taps
  set halves [dict create]
  dict for {region members} $groups {
    lassign [lindex $avenues $region] west east
    set tap_x [expr {($west + $east) / 2.0}]
    dict lappend halves [expr {$tap_x < $root_x ? "west" : "east"}] [list $region $tap_x $members]
  }
  dict for {half taps} $halves {
    set xs [lmap tap $taps {lindex $tap 1}]
    set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set split [clock_net clock_trunk_${domain}_$half]
    lappend trunk_cells [clock_buffer $split_cell clock_trunk_${domain}_$half $trunk $split $split_x $north_y]
    lappend trunk_nets $split

    foreach tap $taps {
      lassign $tap region tap_x members
      set name clock_tap_${domain}_av$region
      set net [clock_net $name]
      lappend trunk_cells [clock_buffer $tap_cell $name $split $net $tap_x $north_y]
      lappend tap_nets $name
      foreach sink $members {
        $sink disconnect
        $sink connect $net
      }
      utl::info FLW 42 [format "clock trunk: %-34s %5d sinks" $name [llength $members]]
    }
  }
}

# Macro taps
# The macro clock buffers, hung on the tree after it is built, look for an
# ungated buffer that arrives the lead below ahead of the registers' mean
# (their lead and their own delay). Each avenue gets such a buffer beside
# the macro pins that face it, on a trunk of its own from the root, so
# that their load stays off the taps of the registers.
set macro_tap_lead 80.0
set macro_y [expr {($macro_y0 + $macro_y1) / 2.0}]
set macro_trunk [clock_net clock_trunk_macro]
lappend trunk_cells [clock_buffer $root_cell clock_trunk_macro $root_net $macro_trunk $root_x $root_y]
lappend trunk_nets $macro_trunk
set macro_taps {}
for {set region 0} {$region < [llength $avenues]} {incr region} {
  lassign [lindex $avenues $region] west east
  set name clock_tap_macro_av$region
  lappend trunk_cells [clock_buffer $tap_cell $name $macro_trunk [clock_net $name] [expr {($west + $east) / 2.0}] $macro_y]
  lappend macro_taps $name
}

# ----------------------------------------------------------------------------
# Placement, rules and layers
# ----------------------------------------------------------------------------

detailed_placement

# The trunk's wires keep double spacing. The router draws clock wires at
# the layer's own width on this kit, so a wider rule would only make the
# estimates below faster than the routed trunk.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock nets that reach no register, the trunk and the tree's upper levels,
# run on M6 across the die and M7 down the avenues, the layers over the
# macro columns.
set_routing_layers -clock M6-M7

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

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

# Mean arrival at the registers below a tap, from at most 24 of them, or
# at a macro tap's output
proc tap_arrival {block name} {
  set sinks [tree_sinks [$block findNet $name]]
  if {![llength $sinks]} {
    return [clock_arrival ${name}_buffer/Y slow]
  }
  set stride [expr {max(1, [llength $sinks] / 24)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $sinks]} {incr i $stride} {
    set total [expr {$total + [clock_arrival [lindex $sinks $i] slow]}]
    incr count
  }
  expr {$total / $count}
}

# Mean slow arrival at the registers, from the taps' samples
proc slow_mean {block taps} {
  set total 0.0
  set count 0
  foreach name $taps {
    set sinks [llength [tree_sinks [$block findNet $name]]]
    set total [expr {$total + $sinks * [tap_arrival $block $name]}]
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

# The tree builder builds each tap's tree on its own, so that a tap of a few
# registers leads one of a thousand by up to 100 ps. A trial tree is built,
# and delays go in ahead of the early taps, one at a time, while that brings
# their registers nearer to those of the latest tap without delay at the
# slow corner. The trial is taken back, and made again with the delays
# found, since the tree builder spends skew by the timing that it sees;
# the second trial's delays stay for the tree builder's own run.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set delays [dict create]
set sizes  [dict create]
set balanced [concat $tap_nets $macro_taps]
foreach name $balanced {
  dict set delays $name 0
  dict set sizes  $name {1 0}
}
foreach pass {1 2} {
  odb::dbDatabase_beginEco $block
  place_delays $block $delays $sizes
  detailed_placement
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tap_nets
  estimate_parasitics -placement

  set arrivals [dict create]
  set target 0.0
  foreach name $balanced {
    dict set arrivals $name [tap_arrival $block $name]
    if {[dict get $delays $name] == 0 && $name in $tap_nets} {
      set target [expr {max($target, [dict get $arrivals $name])}]
    }
  }
  if {$pass == 1} {
    set macro_aim [expr {[slow_mean $block $tap_nets] - $macro_tap_lead}]
  }
  set aims [dict create]
  foreach name $balanced {
    dict set aims $name [expr {$name in $tap_nets ? $target : $macro_aim}]
  }

  # Delays in or out, one at a time. A tap comes out late only by the
  # second trial, and gives back one delay at most.
  set steps   [dict create]
  set pending $balanced
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set count [dict get $delays $name]
      set miss  [expr {[dict get $arrivals $name] - [dict get $aims $name]}]
      set step  [expr {[dict exists $steps $name] ? abs([dict get $steps $name]) : 28.0}]
      if {$miss < -$step / 2.0} {
        dict incr delays $name
        delay_tap $block $name [dict get $delays $name]
      } elseif {$miss > $step / 2.0 && $count > 0 && ![dict exists $steps $name]} {
        remove_delay $block $name $count
        dict incr delays $name -1
      } else {
        continue
      }
      lappend next $name
    }
    detailed_placement
    estimate_parasitics -placement
    foreach name $next {
      set arrival [tap_arrival $block $name]
      dict set steps $name [expr {$arrival - [dict get $arrivals $name]}]
      dict set arrivals $name $arrival
    }
    set pending $next
  }
  set macro_aim [expr {[slow_mean $block $tap_nets] - $macro_tap_lead}]

  # The delays of each tap, the last one alone or all together, take the
  # size that brings its registers nearest to the target
  set best [dict create]
  dict for {name count} $delays {
    if {$count == 0} continue
    dict set best $name [list [expr {abs([dict get $arrivals $name] - [dict get $aims $name])}] {*}[dict get $sizes $name]]
  }
  foreach first {last all} {
    for {set size 0} {$size < [llength $::clock_delay_cells]} {incr size} {
      dict for {name count} $delays {
        for {set index 1} {$index <= $count} {incr index} {
          size_delay $block $name $index [expr {$index == $count || $first eq "all" ? $size : 0}]
        }
      }
      estimate_parasitics -placement
      dict for {name count} $delays {
        if {$count == 0} continue
        set miss [expr {abs([tap_arrival $block $name] - [dict get $aims $name])}]
        if {$miss < [lindex [dict get $best $name] 0]} {
          dict set best $name [list $miss [expr {$first eq "all" ? 1 : $count}] $size]
        }
      }
    }
  }
  dict for {name count} $delays {
    if {$count > 0} {
      dict set sizes $name [lrange [dict get $best $name] 1 2]
    }
  }
  odb::dbDatabase_undoEco $block
}
lappend trunk_cells {*}[place_delays $block $delays $sizes]
detailed_placement
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

utl::info FLW 43 [format "clock trunk: %d cells, %d taps, %d delays, registers aimed at %.1f ps" \
  [llength $trunk_cells] [llength $tap_nets] [tcl::mathop::+ 0 {*}[dict values $delays]] $target]
