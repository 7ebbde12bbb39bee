# ----------------------------------------------------------------------------
# check_floorplan.tcl    placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with DEF_FILE (a placed DEF),
# MAX_ROUTING_LAYER (the flow's setting), FLOW_HOME and FLOORPLAN_GEOMETRY
# (flow/floorplan.tcl unless given). Prints each check and exits 1 on the
# first run that finds a fault.

if {[info exists ::env(FLOORPLAN_GEOMETRY)]} {
  source $::env(FLOORPLAN_GEOMETRY)
} else {
  source flow/floorplan.tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

set block  [ord::get_db_block]
set faults 0

proc fault {text} {
  global faults
  puts "FAIL  $text"
  incr faults
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set outline [format "0 0 %.3f %.3f" [microns [$die xMax]] [microns [$die yMax]]]
if {$outline ne $die_area} {
  fault "die $outline, the floorplan gives $die_area"
}
set core_text [format "%.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]
if {$core_text ne $core_area} {
  fault "core $core_text, the floorplan gives $core_area"
}

# A square outline (outline_square in the geometry) keeps its width and
# height within 1% of each other. The sides are read from the DEF.
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {[info exists outline_square] && $outline_square} {
  if {$aspect > 1.01} {
    fault [format "die %.2f x %.2f um is no square: the sides differ by %.1f%%, over 1%%" \
      $die_width $die_height [expr {100.0 * ($aspect - 1.0)}]]
  }
  puts [format "outline     %.2f x %.2f um, %.0f um2, sides within %.2f%%" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {100.0 * ($aspect - 1.0)}]]
} else {
  puts [format "outline     %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro stands in its store's column, at its row, turned as the column
# faces its avenue.
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {![regexp {^g_(sample|retry|good)_bank\[(\d+)\]\.u_collar\.u_sram\.u_macro$} $name -> store bank]} {
    fault "macro $name has no store and bank"
    continue
  }
  if {![dict exists $macro_sites [list $store $bank]]} {
    fault "macro $name belongs to no column"
    continue
  }
  lassign [dict get $macro_sites [list $store $bank]] x y orientation
  set at [list [microns [$box xMin]] [microns [$box yMin]]]
  if {abs([lindex $at 0] - $x) > 0.001 || abs([lindex $at 1] - $y) > 0.001} {
    fault "macro $name at $at, its column puts it at $x $y"
  }
  if {[$inst getOrient] ne $orientation} {
    fault "macro $name is [$inst getOrient], its column faces its avenue with $orientation"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
if {$macro_count != 36} {
  fault "$macro_count macros, 36 planned"
}
puts "macros      $macro_count in [llength $column_origin] columns of $column_rows checked"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell within 1 um of a macro's pin edge
set crowded 0
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend pin_edges [list [expr {[$box xMin] - [ord::microns_to_dbu 1.0]}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend pin_edges [list [$box xMax] [$box yMin] [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] [$box yMax]]
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lappend cells $inst
  set box [$inst getBBox]
  foreach edge $pin_edges {
    lassign $edge x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr crowded
      if {$crowded <= 5} {
        fault "[$inst getName] lies in the pin keep-out of a macro"
      }
    }
  }
}
puts "keep-outs   [llength $pin_edges] pin edges, $crowded cells inside"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells, taps included, over the core less the macros, in all and
# in each region. Regions are the avenues between the macro rows and the
# strips above and below them.
set cell_area 0.0
set regions [dict create]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set macro_y1 [expr {$macro_y0 + $stack_height}]
dict for {name range} $avenue_range {
  lassign $range x0 x1
  dict set regions $name [list $x0 $macro_y0 $x1 $macro_y1 0.0]
}
dict set regions south [list $core_x0 $core_y0 $core_x1 $macro_y0 0.0]
dict set regions north [list $core_x0 $macro_y1 $core_x1 $core_y1 0.0]

foreach inst $cells {
  set box  [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1 sum
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set regions $name [list $x0 $y0 $x1 $y1 [expr {$sum + $area}]]
      break
    }
  }
}

set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 beside the macros)" \
  $utilization $cell_area $free]
# The outline is sized at 62% and each region at about 65% from the netlist
# after scan substitution. Placement adds taps and repair buffers, about 12%
# of the area, so the placed design is held to 72% and each region to 78%.
set utilization_limit 72.0
set region_limit      78.0
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1 sum
  set share [expr {100.0 * $sum / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "  %-6s %6.1f x %5.1f um  %7.0f um2  %5.1f%%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $sum $share]
  if {$share > $region_limit} {
    fault [format "region %s is %.1f%% full, over %s%%" $name $share $region_limit]
  }
}
if {$utilization > $utilization_limit} {
  fault [format "utilization %.1f%%, over %s%%" $utilization $utilization_limit]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West stream on the west edge, east port on the east edge, the rest on the
# north edge, each on the layer of its edge, and each chain's pins above
# its sixteenth of the width.
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set band [expr {($core_x1 - $core_x0) / 16}]
set pin_count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  incr pin_count
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    fault "port $name has [llength $pins] pins"
    continue
  }
  set shapes [[lindex $pins 0] getBoxes]
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  if {[string match w_* $name]} {
    set edge west
  } elseif {[string match e_* $name]} {
    set edge east
  } else {
    set edge north
  }
  set side [expr {[microns [$shape xMin]] == 0 ? "west" :
                  [microns [$shape xMax]] == $die_x1 ? "east" :
                  [microns [$shape yMax]] == $die_y1 ? "north" : "inside"}]
  if {$side ne $edge} {
    fault "port $name on the $side side, planned on the $edge edge"
  }
  set planned_layer [expr {$edge eq "north" ? "M5" : "M4"}]
  if {$layer ne $planned_layer} {
    fault "port $name on $layer, planned on $planned_layer"
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    set x0 [expr {$core_x0 + $chain * $band - 2.0}]
    set x1 [expr {$core_x0 + ($chain + 1) * $band + 2.0}]
    if {$x < $x0 || $x > $x1} {
      fault "port $name at x $x, outside its chain's band $x0 to $x1"
    }
  }
}
puts "pins        $pin_count signal ports checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7; M8 and M9 are the SoC's grid.
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set flow_top  [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$flow_top > $top_level} {
  fault "the flow routes signals up to $::env(MAX_ROUTING_LAYER), above M7"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fault "$high_wires signal wire shapes above M7"
}
puts "layers      signals up to $::env(MAX_ROUTING_LAYER), $high_wires shapes above M7"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain runs from scan_in through SI and QN to scan_out, through any
# buffers and inverters that repair put on the way; all 16 hold every scan
# flop between them, with lengths within 5% of each other.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found $term
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end "none"
  set last_net $net
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    set inputs [lsearch -all -inline -regexp [lmap load $loads {
      expr {[string match *BTerm* $load] ? "port [$load getName]" : "flop $load"}
    }] {^flop}]
    if {[llength $inputs] > 1} {
      fault "chain $chain forks after $length flops"
      break
    }
    if {[llength $inputs] == 1} {
      set iterm [lindex [lindex $inputs 0] 1]
      set net [[[$iterm getInst] findITerm QN] getNet]
      incr length
      continue
    }
    set end [lmap load $loads {$load getName}]
    set last_net $net
    break
  }
  # The last flop may also drive a port of its own, such as a BIST flag.
  if {"scan_out\[$chain\]" ni $end} {
    set readers [lmap iterm [$last_net getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    fault "chain $chain ends at net [$last_net getName] ([lrange $readers 0 5]) after $length flops, not at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr on_chains $length
}
# Spare flops stay off the chains until an ECO takes one
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "chains      16 of $shortest to $longest flops, $on_chains of $scan_flops scan flops, $spare_flops spare flops apart"
if {$on_chains != $scan_flops} {
  fault "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}
if {$longest > 1.05 * $shortest} {
  fault "chain lengths $shortest to $longest differ by over 5%"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults} {
  puts "FLOORPLAN CHECK FAIL ($faults faults)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
