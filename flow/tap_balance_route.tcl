# ----------------------------------------------------------------------------
# tap_balance_route.tcl    tap delays corrected on the global routes
# ----------------------------------------------------------------------------

# The hook after the tree balances the taps on placement estimates of the
# built tree, and the routed trunks come out up to 15 ps apart. After global
# routing the tap delays are corrected once more on the routed estimates,
# and the paths are repaired again on the result.
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]

# The two helpers of the trunk's script that the balance calls
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Balance state from the database
# The taps, macro clocks and delay chains that the tree stage left are found
# by their names. The macro trunk's own taps feed the macro buffers, whose
# clocks are balanced instead.
set ::clock_tap_nets   {}
set ::clock_macro_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clock_tap_[a-z0-9_]+$} $name] && ![regexp {_delay_[0-9]+$} $name]
      && ![string match clock_tap_macro_* $name]} {
    lappend ::clock_tap_nets $name
  } elseif {[regexp {^clock_macro_[0-9]+$} $name]} {
    lappend ::clock_macro_nets $name
  }
}
set ::clock_balanced [concat $::clock_tap_nets $::clock_macro_nets]
set ::clock_delays   [dict create]
set ::clock_sizes    [dict create]
foreach name $::clock_balanced {
  set count 0
  while {[$block findInst ${name}_delay_[expr {$count + 1}]_buffer] ne "NULL"} {
    incr count
  }
  dict set ::clock_delays $name $count
  set size 0
  set first 1
  if {$count > 0} {
    set last [[[$block findInst ${name}_delay_${count}_buffer] getMaster] getName]
    set size [lsearch -exact $::clock_delay_cells $last]
    for {set index $count} {$index >= 1} {incr index -1} {
      if {[[[$block findInst ${name}_delay_${index}_buffer] getMaster] getName] ne $last} break
      set first $index
    }
  }
  dict set ::clock_sizes $name [list $first $size]
}
utl::info FLW 50 [format "route tap balance: %d taps, %d macro clocks, %d delays" \
  [llength $::clock_tap_nets] [llength $::clock_macro_nets] [tcl::mathop::+ 0 {*}[dict values $::clock_delays]]]

# Balance
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_.*_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend trunk_cells $inst
  }
}
set ::clock_balance_estimate -global_routing
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
balance_taps $block
global_route -end_incremental
foreach inst [$block getInsts] {
  if {[regexp {^clock_.*_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair on the moved clocks
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
