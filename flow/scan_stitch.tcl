# ----------------------------------------------------------------------------
# scan_stitch.tcl    16 scan chains ordered by global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 16

# Scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Round trip through a group of flops sorted west to east: south down the
# west half and back north up the east half, so that both ends lie at the
# north edge
proc round_trip {group} {
  set half [expr {[llength $group] / 2}]
  concat \
    [lsort -integer -decreasing -index 2 [lrange $group 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 2 [lrange $group $half end]]
}

# Avenues between the macro column pairs, for chains that keep to one
# avenue at a time (SCAN_BY_AVENUE)
set by_avenue [expr {[info exists ::env(SCAN_BY_AVENUE)] && $::env(SCAN_BY_AVENUE)}]
set seams {}
if {$by_avenue} {
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set pairs {}
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column west east
    if {[llength $pairs] && [lindex $pairs end 1] == $west} {
      lset pairs end 1 $east
    } else {
      lappend pairs [list $west $east]
    }
  }
  set seams [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
}

proc avenue_of {seams x} {
  set index 0
  foreach seam $seams {
    if {$x < $seam} break
    incr index
  }
  return $index
}

# Chains
# The flops are cut west to east into 16 bands of equal count, so that the
# chains differ by at most one flop. Within its band a chain takes the
# flops of one clock gate after another, each group in a round trip, so
# that both ends lie under its pins on the north edge. Clock paths of
# different gates share only the root, so a link between them carries the
# whole tree's variation into its hold check, and such links took most of
# the hold buffers of the shift paths when the chains ignored the gates.
# Where each avenue has a tap of its own for every gate (the grade), the
# chain also takes one avenue after another, since the round trip of a
# band that straddles a seam would otherwise cross it at most links.
set bist_start_net [[$block findBTerm bist_start] getNet]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end  [expr {($chain + 1) * $total / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set groups [dict create]
  foreach flop $band {
    set group [[[[lindex $flop 0] findITerm CLK] getNet] getName]
    if {$by_avenue} {
      set group "[avenue_of $seams [lindex $flop 1]] $group"
    }
    dict lappend groups $group $flop
  }
  set order {}
  foreach clock [lsort [dict keys $groups]] {
    lappend order {*}[round_trip [dict get $groups $clock]]
  }
  set order [lmap flop $order {lindex $flop 0}]

  # A chain must not end on the first stage of the bist_start synchronizer.
  set last [lindex $order end]
  if {$bist_start_net ne "NULL" && [[$last findITerm D] getNet] eq $bist_start_net} {
    set order [concat [lrange $order 0 end-2] [list $last [lindex $order end-1]]]
  }

  # Chain input
  set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net  [$scan_in_term getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_term connect $scan_in_net
  }

  # Links
  set previous $scan_in_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Chain output
  # The RTL ties scan_out low, so the tie cell and its net give way to the
  # last flop's output.
  set scan_out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out_term getNet]
  $scan_out_term disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out_term connect $previous

  utl::info FLW 20 "scan chain $chain: [llength $order] flops"
  set start $end
}
