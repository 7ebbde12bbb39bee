# ----------------------------------------------------------------------------
# clock_trunk.tcl    clock root, trunks and avenue taps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set root_cell   BUFx24_ASAP7_75t_L
set stage_cell  BUFx2_ASAP7_75t_L
set driver_cell BUFx16f_ASAP7_75t_L
set split_cell  BUFx16f_ASAP7_75t_L
set tap_cell    BUFx12f_ASAP7_75t_L
set tap_limit   450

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

# The grade clones each gate to the avenue taps (flow/clock_gate_taps.tcl).
set gates_at_taps [expr {[info exists ::env(CLOCK_GATES_AT_TAPS)] && $::env(CLOCK_GATES_AT_TAPS)}]

if {$gates_at_taps} {
  source [file join [file dirname [info script]] clock_gate_taps.tcl]
} else {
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
    # its taps. A region of more sinks than the limit gets two taps, one for
    # its north half and one for its south half, since the tree below one tap
    # of 1,400 registers took 90 ps, and every smaller tap waited for it
    # behind delay buffers.
    set halves [dict create]
    dict for {region members} $groups {
      lassign [lindex $avenues $region] west east
      set tap_x [expr {($west + $east) / 2.0}]
      set parts [list av$region $members]
      if {[llength $members] > $tap_limit} {
        set placed [lmap sink $members {list $sink [lindex [box_center [[$sink getInst] getBBox]] 1]}]
        set sorted [lmap item [lsort -real -index 1 $placed] {lindex $item 0}]
        set half [expr {[llength $sorted] / 2}]
        set parts [list av${region}n [lrange $sorted $half end] av${region}s [lrange $sorted 0 [expr {$half - 1}]]]
      }
      foreach {label part} $parts {
        dict lappend halves [expr {$tap_x < $root_x ? "west" : "east"}] [list $label $tap_x $part]
      }
    }
    dict for {half taps} $halves {
      set xs [lmap tap $taps {lindex $tap 1}]
      set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set split [clock_net clock_trunk_${domain}_$half]
      lappend trunk_cells [clock_buffer $split_cell clock_trunk_${domain}_$half $trunk $split $split_x $north_y]
      lappend trunk_nets $split

      foreach tap $taps {
        lassign $tap label tap_x members
        set name clock_tap_${domain}_$label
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
}

# Macro taps
# Each avenue gets a macro tap at the middle of its macro rows, on a trunk
# of its own from the root, so that the macros' load stays off the taps of
# the registers. Each macro has its own buffer beside its clock pin: three
# macros of a column on one buffer lay up to 70 um of wire into 75 fF,
# which spread their clocks over 57 ps. The buffer stands over the nearest
# ground strap on the avenue side, since it draws about 0.1 mA, and the two
# columns that face one avenue put theirs on rows of their own.
set macro_y [expr {($macro_y0 + $macro_y1) / 2.0}]
if {!$gates_at_taps} {
  set macro_trunk [clock_net clock_trunk_macro]
  lappend trunk_cells [clock_buffer $root_cell clock_trunk_macro $root_net $macro_trunk $root_x $root_y]
  lappend trunk_nets $macro_trunk
}

set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend ground_straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set ground_straps [lsort -real -unique $ground_straps]
if {![llength $ground_straps]} {
  utl::error FLW 45 "no ground straps on M5"
}

# Nearest strap on the avenue side of a clock pin
proc avenue_strap {straps pin_x west clearance} {
  set found ""
  if {$west} {
    foreach strap $straps {
      if {$strap <= $pin_x - $clearance} { set found $strap }
    }
  } else {
    foreach strap [lreverse $straps] {
      if {$strap >= $pin_x + $clearance} { set found $strap }
    }
  }
  if {$found eq ""} {
    utl::error FLW 46 "no ground strap beside the clock pin at $pin_x"
  }
  return $found
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap item [lsort -index 0 $macros] {lindex $item 1}]

# The macro trunk splits into a west and an east half at the macro rows, as
# the registers' trunks do, so that no one buffer drives the whole width
set halves [dict create]
foreach inst $macros {
  lassign [box_center [[$inst findITerm clk] getBBox]] pin_x
  set region [region_of $seams $pin_x]
  lassign [lindex $avenues $region] west east
  set tap_x [expr {($west + $east) / 2.0}]
  dict set halves [expr {$tap_x < $root_x ? "west" : "east"}] $region $tap_x
}
set macro_taps [dict create]
dict for {half taps} $halves {
  if {$gates_at_taps} {
    dict for {region tap_x} $taps {
      if {![dict exists $region_taps $region]} {
        utl::error FLW 58 "avenue $region has macros but no register tap"
      }
      set name clock_tap_macro_av$region
      lappend trunk_cells [clock_buffer $tap_cell $name [dict get $region_taps $region] [clock_net $name] $tap_x $macro_y]
      dict set macro_taps $region $name
    }
    continue
  }
  set xs [dict values $taps]
  set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set split [clock_net clock_trunk_macro_$half]
  lappend trunk_cells [clock_buffer $split_cell clock_trunk_macro_$half $macro_trunk $split $split_x $macro_y]
  lappend trunk_nets $split
  dict for {region tap_x} $taps {
    set name clock_tap_macro_av$region
    lappend trunk_cells [clock_buffer $tap_cell $name $split [clock_net $name] $tap_x $macro_y]
    dict set macro_taps $region $name
  }
}

set macro_master [[ord::get_db] findMaster $::macro_clock_buffer]
set macro_half_width [expr {[microns [$macro_master getWidth]] / 2.0}]
set macro_nets {}
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set tap_net [$block findNet [dict get $macro_taps [region_of $seams $pin_x]]]

  set r0 [expr {[$inst getOrient] eq "R0"}]
  set strap_x [avenue_strap $ground_straps $pin_x $r0 [expr {$macro_half_width + $::macro_clock_pin_clearance}]]
  set net [clock_net clock_macro_$index]
  set buffer [clock_buffer $::macro_clock_buffer clock_macro_$index $tap_net $net $strap_x [expr {$pin_y + ($r0 ? 1.08 : -1.08)}]]
  $pin connect $net
  lappend trunk_cells $buffer
  lappend macro_nets clock_macro_$index
  incr index
}
utl::info FLW 47 "clock trunk: [dict size $macro_taps] macro taps, $index macro clock buffers"

# ----------------------------------------------------------------------------
# Placement, rules and layers
# ----------------------------------------------------------------------------

detailed_placement

# The trunk's wires keep double spacing. The router draws clock wires at
# the layer's own width on this kit, so a wider rule would only make the
# estimates below faster than the routed trunk. M6 keeps its own spacing:
# a dozen trunks cross the north strip on M6, where the correlator's wires
# fill the layer, and at double spacing the global router sent some of them
# south over the macro columns, which made their taps up to 15 ps later than
# the balance below had aimed.
create_ndr -name clock_trunk -spacing {M2:M5 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock nets that reach no register, the trunk and the tree's upper levels,
# run on M6 across the die and M7 down the avenues, the layers over the
# macro columns. CLOCK_ROUTING_LAYERS gives another range.
set clock_layers M6-M7
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# The tree builder builds each tap's tree on its own, so that a tap of a few
# registers leads one of a thousand by up to 100 ps. A trial tree is built,
# and delays go in ahead of the early taps while that brings their
# registers nearer to those of the latest tap without delay. Wire delay
# does not change between corners and a buffer's does, so a tap whose
# delays are buffers comes out early at the fast corner: each tap is aimed
# at both corners, and its delays take the flavour and size that miss both
# least. Each macro's clock is aimed the macro lead ahead of the registers'
# mean at each corner. The trial is taken back, and made again with the
# delays found, since the tree builder spends skew by the timing that it
# sees; the second trial's delays stay for the tree builder's own run, and
# the hook after the tree corrects them on the real tree.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tap_nets   $tap_nets
set ::clock_macro_nets $macro_nets
set ::clock_balanced   [concat $tap_nets $macro_nets]
set ::clock_delays     [dict create]
set ::clock_sizes      [dict create]
foreach name $::clock_balanced {
  dict set ::clock_delays $name 0
  dict set ::clock_sizes  $name {1 0}
}
foreach pass {1 2} {
  odb::dbDatabase_beginEco $block
  place_delays $block $::clock_delays $::clock_sizes
  detailed_placement
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $tap_nets
  estimate_parasitics -placement
  set target [balance_taps $block]
  odb::dbDatabase_undoEco $block
}
set ::clock_trunk_cells [concat $trunk_cells [place_delays $block $::clock_delays $::clock_sizes]]
global_connect
detailed_placement
foreach inst $::clock_trunk_cells {
  $inst setDoNotTouch 1
}

utl::info FLW 43 [format "clock trunk: %d cells, %d taps, %d delays, registers aimed at %.1f ps slow, %.1f ps fast" \
  [llength $::clock_trunk_cells] [llength $tap_nets] [tcl::mathop::+ 0 {*}[dict values $::clock_delays]] \
  [dict get $target slow] [dict get $target fast]]
