# ----------------------------------------------------------------------------
# regions.tcl    port registers fenced beside their pins
# ----------------------------------------------------------------------------

source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]

# Every west input and e_ready is registered in the first flop after its
# pin, and every east output leaves a flop. Left free, the placer drew the
# west input registers 190 um into the block, towards the write pipeline,
# so those flops are fenced in a column along their edge, over the span of
# their pins. The fence is exclusive to them, so it is kept narrow, but wide
# enough for the row's end cap and an upsized flop.
set fence_width 3.24

# Flops that a port reaches directly or through buffers, and flops that
# drive a port directly or through buffers and inverters (the scan flops
# have only QN)
proc port_flops {term} {
  set flops {}
  set seen {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $flops
}

foreach {name edge pattern} {
  west_ports west {w_*}
  east_ports east {e_*}
} {
  set flops {}
  set low  1e9
  set high -1e9
  foreach term [$block getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    lappend flops {*}[port_flops $term]
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      set low  [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  set flops [lsort -unique $flops]

  if {$edge eq "west"} {
    set x0 $core_x0
    set x1 [expr {$core_x0 + $fence_width}]
  } else {
    set x0 [expr {$core_x1 - $fence_width}]
    set x1 $core_x1
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$low - 1.0}]] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$high + 1.0}]]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  utl::info FLW 30 [format "%s: %d flops in %.2f x %.1f um" $name [llength $flops] \
    [expr {$x1 - $x0}] [expr {$high - $low + 2.0}]]
}
