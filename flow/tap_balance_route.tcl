# ----------------------------------------------------------------------------
# tap_balance_route.tcl    tap delays corrected on the global routes
# ----------------------------------------------------------------------------

# The hook after the tree balances the taps on the built tree, and repair
# then moves and adds cells around it. After global routing the tap delays
# are corrected once more, and the paths are repaired again on the result.
# The correction takes the placement's estimate of the clock wires. With one
# shared trunk, the global routes' estimate of a branch missed its extracted
# delay by up to 25 ps either way, and a balance on it left the branches
# 50 ps apart after extraction, where the placement's estimate of the same
# routed branches came within 3 ps of extraction (runs/power_recovery.rst).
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

# Every register and macro below a tap or macro clock found by name, since
# one under a tap of another name would be left out of the balance
set registers 0
set macros 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[is_register_clock $clock]} {
    incr registers
  }
}
set below 0
foreach name $::clock_tap_nets {
  incr below [llength [tree_sinks [$block findNet $name]]]
}
set clocked 0
foreach name $::clock_macro_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr clocked
    }
  }
}
if {$below != $registers || $clocked != $macros} {
  utl::error FLW 59 "route tap balance: $below of $registers registers below the taps, $clocked of $macros macros below the macro clocks"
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
set ::clock_balance_estimate -placement
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_taps $block
global_route -end_incremental
foreach inst [$block getInsts] {
  if {[regexp {^clock_.*_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair on the moved clocks
# With HOLD_REPAIR_AT_ROUTE the flow's own repair after global routing is
# skipped, so the design's slew and load repair runs here too, and hold is
# repaired once, after setup, on the final clock.
set hold_at_route [expr {[info exists ::env(HOLD_REPAIR_AT_ROUTE)] && $::env(HOLD_REPAIR_AT_ROUTE)}]
global_route -start_incremental
estimate_parasitics -global_routing
if {$hold_at_route} {
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
