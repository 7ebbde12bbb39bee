# ----------------------------------------------------------------------------
# spare_cells.tcl    spare cell clusters and revision cell pairs
# ----------------------------------------------------------------------------

source $::env(FLOORPLAN_GEOMETRY)
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Avenues span the macro rows, the strips the core's width. A region of n
# clusters has them at the middles of n equal steps.
set sites {}
dict for {region count} $::spare_clusters {
  switch -glob $region {
    av* {
      lassign [dict get $avenue_range [string toupper $region]] x0 x1
      set x [expr {($x0 + $x1) / 2.0}]
      if {[info exists spare_site_x] && [dict exists $spare_site_x $region]} {
        set x [dict get $spare_site_x $region]
      }
      set y0 $macro_y0
      set y1 [expr {$macro_y0 + $stack_height}]
      for {set index 0} {$index < $count} {incr index} {
        lappend sites $region $index $x \
          [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $count}]
      }
    }
    south - north {
      if {$region eq "south"} {
        set y [expr {$core_y0 + $strip_south / 2.0}]
      } else {
        set y [expr {$core_y1 - $strip_north / 2.0}]
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend sites $region $index \
          [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $count}] $y
      }
    }
    default {
      utl::error FLW 60 "spare plan names an unknown region $region"
    }
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A cluster's cells are laid out in two rows about its site (more where the
# floorplan asks), for the detailed placer to legalize. Gates and tie cells are dont_touch, and so
# are the tie nets. Flops stay free, since the tree builder stops on a
# dont_touch sink, and their clock pins join the clock port's net, so that
# the tree clocks them from the ungated tap of their avenue.
set clock_net [[$block findBTerm clk] getNet]
set created 0
foreach {region index x y} $sites {
  set cluster spare_${region}_$index
  set high [odb::dbNet_create $block ${cluster}_high]
  set low  [odb::dbNet_create $block ${cluster}_low]

  set cells {}
  foreach {function master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 61 "spare cell $master_name is not in the libraries"
    }
    for {set number 0} {$number < $count} {incr number} {
      set name [expr {$function in {tiehi tielo} ? "${cluster}_$function" : "${cluster}_${function}_$number"}]
      set inst [odb::dbInst_create $block $master $name]
      lappend cells $inst
      incr created

      switch $function {
        tiehi {[$inst findITerm H] connect $high}
        tielo {[$inst findITerm L] connect $low}
        flop {
          foreach pin {D SE SI} {
            [$inst findITerm $pin] connect $low
          }
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          set tie [expr {$function in $::spare_tied_high ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
        }
      }
      if {$function ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $high setDoNotTouch 1
  $low  setDoNotTouch 1

  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
  set rows 2
  if {[info exists spare_cluster_rows] && [dict exists $spare_cluster_rows $region]} {
    set rows [dict get $spare_cluster_rows $region]
  }
  set row_width [expr {$width / $rows}]

  # A cluster whose site lies in a fence joins the fence's group, so that
  # the detailed placer keeps it there
  set site_x [ord::microns_to_dbu $x]
  set site_y [ord::microns_to_dbu $y]
  foreach fence [$block getRegions] {
    foreach box [$fence getBoundaries] {
      if {$site_x >= [$box xMin] && $site_x < [$box xMax] && $site_y >= [$box yMin] && $site_y < [$box yMax]} {
        foreach group [$fence getGroups] {
          foreach inst $cells {
            $group addInst $inst
          }
        }
      }
    }
  }
  set cell_x [expr {$x - $row_width / 2.0}]
  set cell_y $y
  foreach inst $cells {
    set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$cell_x + $cell_width > $x + $row_width / 2.0 + 0.5} {
      set cell_x [expr {$x - $row_width / 2.0}]
      set cell_y [expr {$cell_y - $row_height}]
    }
    place_at $inst $cell_x $cell_y
    set cell_x [expr {$cell_x + $cell_width}]
  }
}
utl::info FLW 62 "spare cells: $created in [expr {[llength $sites] / 4}] clusters"

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# Each pair stands at the middle of the gates that read its bit, fixed on
# legal sites in one row, so that a change of metal alone can move the bit
# from one cell to the other. The pairs of the four bits take four rows.
proc revision_inst {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 63 "revision cell $name not found"
}

set readers_x 0.0
set readers_y 0.0
set readers 0
set pairs {}
foreach {high_name low_name} $::revision_cells {
  set high [revision_inst $block $high_name]
  set low  [revision_inst $block $low_name]
  lappend pairs $high $low
  foreach cell [list $high $low] {
    foreach pin [$cell getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach iterm [[$pin getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set readers_x [expr {$readers_x + [ord::dbu_to_microns $x]}]
        set readers_y [expr {$readers_y + [ord::dbu_to_microns $y]}]
        incr readers
      }
    }
  }
}
if {!$readers} {
  utl::error FLW 64 "no gate reads the revision cells"
}
set pair_x [expr {$readers_x / $readers}]
set pair_y [expr {$readers_y / $readers}]

# Rows by height, one row piece each: the piece that holds the readers'
# middle, or the nearest one
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set distance [expr {max(0, max([ord::microns_to_dbu $pair_x] - [$box xMax], [$box xMin] - [ord::microns_to_dbu $pair_x]))}]
  if {![dict exists $rows $y] || $distance < [lindex [dict get $rows $y] 1]} {
    dict set rows $y [list $row $distance]
  }
}
set rows [lmap y [lsort -integer [dict keys $rows]] {lindex [dict get $rows $y] 0}]
set first_row 0
foreach row $rows {
  if {[ord::dbu_to_microns [[$row getBBox] yMin]] > $pair_y} break
  incr first_row
}

# Fixed cells of a row (taps and end caps), as x ranges in um
proc fixed_spans {block row} {
  set row_y [[$row getBBox] yMin]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] != $row_y} continue
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
  return $spans
}

set row_index [expr {max(0, $first_row - 2)}]
foreach {high low} $pairs {
  set row  [lindex $rows $row_index]
  set site [ord::dbu_to_microns [[$row getSite] getWidth]]
  set row_x [ord::dbu_to_microns [[$row getBBox] xMin]]
  set row_y [[$row getBBox] yMin]
  set width [expr {[ord::dbu_to_microns [[$high getMaster] getWidth]] + [ord::dbu_to_microns [[$low getMaster] getWidth]]}]
  set row_x1 [ord::dbu_to_microns [[$row getBBox] xMax]]
  set x [expr {$row_x + round(($pair_x - $row_x) / $site) * $site}]

  # Readers over a macro column leave their middle outside every row piece
  # of its height, so the pair starts at the nearer end of the piece.
  set last_x [expr {$row_x + floor(($row_x1 - $width - $row_x) / $site + 1e-6) * $site}]
  set x [expr {min(max($x, $row_x), $last_x)}]
  set spans [fixed_spans $block $row]
  set start $x
  set clear 0
  while {!$clear} {
    set clear 1
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6} {
        set x [expr {$row_x + ceil(($x1 - $row_x) / $site - 1e-6) * $site}]
        set clear 0
      }
    }
  }

  # Past the end cap of the piece, the pair goes west of the fixed cells
  if {$x > $last_x + 1e-6} {
    set x $start
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span $spans {
        lassign $span x0 x1
        if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6} {
          set x [expr {$row_x + floor(($x0 - $width - $row_x) / $site + 1e-6) * $site}]
          set clear 0
        }
      }
    }
  }
  if {$x > $last_x + 1e-6 || $x < $row_x - 1e-6} {
    utl::error FLW 67 "no room for the revision pair of [$high getName] in the row at [ord::dbu_to_microns $row_y]"
  }
  foreach cell [list $high $low] {
    $cell setOrient [$row getOrient]
    $cell setLocation [ord::microns_to_dbu $x] $row_y
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set x [expr {$x + [ord::dbu_to_microns [[$cell getMaster] getWidth]]}]
  }
  incr row_index
}
utl::info FLW 65 [format "revision cells: %d pairs at (%.1f, %.1f)" [expr {[llength $pairs] / 2}] $pair_x $pair_y]
