# ----------------------------------------------------------------------------
# clock_split.tcl    clock insertion delay split by trunk stage
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, CORNER (slow or fast), FLOW_HOME, and SPEF_FILE
# for extracted wires. The
# trunk's cells are found by the names that flow/clock_trunk.tcl gives
# them. Per tap, the arrival at the root's output, at the domain's gate or
# stage, the trunk driver, the split, the tap's input after its delays,
# its output, and the registers' mean below it, all rising, in ps. On the
# grade's shared trunk the gate and split columns both give the clone or
# stage, after the root, driver, split and avenue tap.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   [dict get {slow SS fast FF} $::env(CORNER)]

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

# Every clock pin below a tap through the trunk's names, so that no tap or
# stage is left out of the split
source [file join [file dirname [info script]] clock_names.tcl]
stop_on_name_faults [clock_name_faults [ord::get_db_block]]

set ::clock_tree_built 1
# The grade's constraints carry a suffix (_1g6).
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/func$sdc_suffix.sdc
set_propagated_clock [all_clocks]
# Without a SPEF, placement estimates the wires as the flow does
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks [pin_name $iterm]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend sinks {*}[sinks_below [$out getNet]]
      }
    }
  }
  return $sinks
}

# Path of drivers from a tap's input net back to the clk port
proc path_up {net} {
  set path {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set path [linsert $path 0 [pin_name $driver]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# Register taps, then one line a macro
puts [format "%-30s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s %3s" \
  tap sinks root gate driver split delays tap mean min max dly]
set totals [dict create]
set tap_count 0
set macro_leads {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match *_delay_* $name]} continue
  set macro [string match clock_macro_* $name]
  if {!$macro && (![string match clock_tap_* $name] || [string match clock_tap_macro_* $name])} continue
  set path [path_up $net]
  set delays [llength [lsearch -all $path *_delay_*]]
  set times [lmap pin $path {arrival $pin}]
  # The grade's shared trunk: root, driver, split, avenue tap, then the
  # clone or stage, or the macro tap
  set shared [string match clock_trunk_shared_buffer/* [lindex $path 1]]
  if {$macro} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks [pin_name $iterm]
      }
    }
    # Stages: root, macro trunk, [delays], macro tap, [delays], buffer
    set gate   [lindex $times 0]
    set driver [lindex $times 1]
    set split  [lindex $times 2]
  } elseif {$shared} {
    set sinks [sinks_below $net]
    # Stages: root, driver, split, avenue tap, clone or stage, [delays], tap
    set driver [lindex $times 1]
    set gate   [lindex $times 4]
    set split  [lindex $times 4]
  } else {
    set sinks [sinks_below $net]
    # Stages: root, gate or stage, driver, split, [delays], tap
    set gate   [lindex $times 1]
    set driver [lindex $times 2]
    set split  [lindex $times 3]
  }
  if {$shared && ![string match clock_trunk_av* [lindex $path 3]]} {
    error "no avenue tap above $name"
  }
  if {![llength $sinks]} {
    error "no clock sinks below $name"
  }
  set register_times [lsort -real [lmap pin $sinks {arrival $pin}]]
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set root [lindex $times 0]
  set before_tap [lindex $times end-1]
  set tap [lindex $times end]
  puts [format "%-30s %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %3d" \
    $name [llength $sinks] $root $gate $driver $split $before_tap $tap $mean \
    [lindex $register_times 0] [lindex $register_times end] $delays]
  if {$macro} {
    lappend macro_leads [list $name $mean]
    continue
  }
  incr tap_count
  dict incr totals sinks [llength $sinks]
  foreach {key value} [list root $root trunk [expr {$split - $root}] \
                        delays [expr {$before_tap - $split}] tap [expr {$tap - $before_tap}] \
                        branch [expr {$mean - $tap}]] {
    dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0.0) + [llength $sinks] * $value}]
  }
}
if {!$tap_count} {
  error "no clock taps found"
}
set sinks [dict get $totals sinks]
set register_mean [expr {([dict get $totals root] + [dict get $totals trunk] + [dict get $totals delays] \
  + [dict get $totals tap] + [dict get $totals branch]) / $sinks}]
puts [format "split over %d taps and %d registers, weighted by registers (ps): root %.1f, gate to split %.1f, delays %.1f, tap %.1f, branch %.1f, mean %.1f" \
  $tap_count $sinks {*}[lmap key {root trunk delays tap branch} {expr {[dict get $totals $key] / $sinks}}] $register_mean]
set leads [lsort -real [lmap item $macro_leads {expr {$register_mean - [lindex $item 1]}}]]
if {[llength $leads]} {
  puts [format "macro clocks: %d, %.1f to %.1f ps ahead of the registers' mean" [llength $leads] [lindex $leads 0] [lindex $leads end]]
}
