# ----------------------------------------------------------------------------
# clock_gate_taps.tcl    shared trunk with clock gate clones at the taps
# ----------------------------------------------------------------------------

# Sourced by clock_trunk.tcl. One trunk leaves the root for every domain,
# with one tap above each avenue. Each gate is cloned at the taps of the
# avenues that hold its registers, so that registers of different gates
# share the root, the trunk, its split and the avenue's tap, and part only
# at the clone. The ungated registers pass a stage buffer there instead.
# Below each clone or stage a tap buffer drives the tree builder's branch,
# and the balance puts its delays between the two.

set shared [clock_net clock_trunk_shared]
lappend trunk_cells [clock_buffer $driver_cell clock_trunk_shared $root_net $shared $root_x $root_y]
lappend trunk_nets $shared

# ----------------------------------------------------------------------------
# Branches by avenue
# ----------------------------------------------------------------------------

# A branch is one domain's registers in one avenue, or in its north or
# south half where the avenue holds more than the tap limit of them.
proc is_clock_gate {iterm} {
  expr {[[$iterm getInst] findITerm GCLK] ne "NULL"}
}

set branches {}
dict for {domain content} $domains {
  set gate  [dict get $content gate]
  set sinks [dict get $content sinks]
  if {![llength $sinks]} continue

  set groups [dict create]
  foreach sink $sinks {
    if {[is_clock_gate $sink]} {
      utl::error FLW 56 "clock gate [[$sink getInst] getName] stands below another gate"
    }
    lassign [box_center [[$sink getInst] getBBox]] x y
    dict lappend groups [region_of $seams $x] $sink
  }

  dict for {region members} $groups {
    set parts [list av$region $members]
    if {[llength $members] > $tap_limit} {
      set placed [lmap sink $members {list $sink [lindex [box_center [[$sink getInst] getBBox]] 1]}]
      set sorted [lmap item [lsort -real -index 1 $placed] {lindex $item 0}]
      set half [expr {[llength $sorted] / 2}]
      set parts [list av${region}n [lrange $sorted $half end] av${region}s [lrange $sorted 0 [expr {$half - 1}]]]
    }
    foreach {label part} $parts {
      lappend branches [list $domain $gate $region $label $part]
    }
  }
}

# ----------------------------------------------------------------------------
# Splits and avenue taps
# ----------------------------------------------------------------------------

set halves [dict create]
foreach branch [lsort -unique -integer [lmap branch $branches {lindex $branch 2}]] {
  lassign [lindex $avenues $branch] west east
  set tap_x [expr {($west + $east) / 2.0}]
  dict set halves [expr {$tap_x < $root_x ? "west" : "east"}] $branch $tap_x
}

set region_taps [dict create]
dict for {half taps} $halves {
  set xs [dict values $taps]
  set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set split [clock_net clock_trunk_shared_$half]
  lappend trunk_cells [clock_buffer $split_cell clock_trunk_shared_$half $shared $split $split_x $north_y]
  lappend trunk_nets $split
  dict for {region tap_x} $taps {
    set net [clock_net clock_trunk_av$region]
    lappend trunk_cells [clock_buffer $tap_cell clock_trunk_av$region $split $net $tap_x $north_y]
    lappend trunk_nets $net
    dict set region_taps $region $net
  }
}

# ----------------------------------------------------------------------------
# Clones, stages and branch taps
# ----------------------------------------------------------------------------

# A clone takes its gate's master, enable and test enable, so that it opens
# in reset and under test_mode as the gate did. Clones stay free of
# set_dont_touch, so that repair can buffer the enables that now reach
# every avenue.
set gates {}
foreach branch $branches {
  lassign $branch domain gate region label members
  set tap_x  [dict get $halves [expr {[dict exists $halves west $region] ? "west" : "east"}] $region]
  set source [dict get $region_taps $region]

  if {$gate eq ""} {
    set output [clock_net clock_stage_${domain}_$label]
    lappend trunk_cells [clock_buffer $stage_cell clock_stage_${domain}_$label $source $output $tap_x $north_y]
  } else {
    set output [clock_net clock_gated_${domain}_$label]
    set clone [odb::dbInst_create $block [$gate getMaster] clock_gate_${domain}_$label]
    [$clone findITerm CLK] connect $source
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
    [$clone findITerm GCLK] connect $output
    move_cell $clone $tap_x $north_y
    if {$gate ni $gates} {
      lappend gates $gate
    }
  }
  lappend trunk_nets $output

  set name clock_tap_${domain}_$label
  set net  [clock_net $name]
  lappend trunk_cells [clock_buffer $tap_cell $name $output $net $tap_x $north_y]
  lappend tap_nets $name
  foreach sink $members {
    $sink disconnect
    $sink connect $net
  }
  utl::info FLW 42 [format "clock trunk: %-34s %5d sinks" $name [llength $members]]
}

# The gates themselves now drive nothing
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  if {$output ne "NULL" && ![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}
set clones [llength [lsearch -all -exact -not -index 1 $branches {}]]
utl::info FLW 57 "clock trunk: [llength $gates] gates cloned to $clones taps, [dict size $region_taps] avenue taps"
