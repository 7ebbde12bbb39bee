# ----------------------------------------------------------------------------
# power_estimate.tcl    typical-corner power of a stage from workload activity
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (the stage), ACTIVITY_FILE (the SAIF of the workload
# on the netlist of that same stage, scoped to the design), REPORT_FILE and
# FLOW_HOME. SPEF_FILE, if set, gives the wires. Without it they are
# estimated from the global routes where the database has them, and from the
# placement where it has none or where WIRES=placement. MACRO_VIEW defaults
# to build/macro/fakeram_256x64.lib, and SDC_SUFFIX (_1g6) picks the grade's
# constraints.
proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set report   [setting REPORT_FILE]
set failures {}

proc verdict {failures} {
  global report
  set lines {}
  foreach failure $failures {
    lappend lines "  $failure"
  }
  lappend lines [expr {[llength $failures] ? "POWER ESTIMATE FAIL" : "POWER ESTIMATE PASS"}]
  puts [join $lines "\n"]
  if {$report ne ""} {
    set handle [open $report a]
    puts $handle [join $lines "\n"]
    close $handle
  }
  exit [expr {[llength $failures] != 0}]
}

# A file that cannot be read ends the estimate as a failure.
proc must {args} {
  if {[catch {uplevel #0 $args} message]} {
    verdict [list "[lindex $args 0] stopped: $message"]
  }
}

foreach name {REPORT_FILE FLOW_HOME ODB_FILE ACTIVITY_FILE} {
  if {[setting $name] eq ""} {
    lappend failures "$name is not set"
  }
}
if {[llength $failures]} {
  verdict $failures
}
file mkdir [file dirname $report]
close [open $report w]

set platform   [setting FLOW_HOME]/platforms/asap7
set libs       $platform/lib/NLDM
set macro_view [setting MACRO_VIEW build/macro/fakeram_256x64.lib]
set spef       [setting SPEF_FILE]
set wires      [setting WIRES]
set sdc        constraints/func[setting SDC_SUFFIX].sdc

foreach {name file} [list ODB_FILE $::env(ODB_FILE) ACTIVITY_FILE $::env(ACTIVITY_FILE) MACRO_VIEW $macro_view \
                       constraints $sdc SPEF_FILE $spef] {
  if {$file ne "" && ![file isfile $file]} {
    lappend failures "no file $file ($name)"
  }
}
if {$wires ni {"" placement}} {
  lappend failures "WIRES is '$wires', not placement"
}
if {[llength $failures]} {
  verdict $failures
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# Typical corner alone, so that the slow corner's leakage does not enter
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $libs/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      verdict [list "[llength $found] TT libraries for $group $flavour"]
    }
    must read_liberty [lindex $found 0]
  }
}
must read_liberty $macro_view
must read_db $::env(ODB_FILE)

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 36} {
  lappend failures "[llength $macros] macros in the layout, 36 expected"
}

# Every master with signal pins must have a timing view, or the timer would
# leave its cells and their pins out of the power without a word.
set unread {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[info exists checked($name)]} continue
  set checked($name) 1
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unread $name
  }
}
if {[llength $unread]} {
  lappend failures "no library view of [join $unread {, }]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Functional mode on the built tree
set ::clock_tree_built 1
must read_sdc $sdc
set_propagated_clock [all_clocks]
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Clock nets are routed on M6 and M7, as the tree's estimate takes them
# (flow/cts_pre.tcl).
source $platform/setRC.tcl
set_wire_rc -clock -layer M6

set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] || [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$spef ne ""} {
  must read_spef $spef
  set wire_source "SPEF [file tail $spef]"
} elseif {$routed > 0 && $wires ne "placement"} {
  must estimate_parasitics -global_routing
  set wire_source "global routes of $routed nets"
} else {
  must estimate_parasitics -placement
  set wire_source "placement"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The file's scope is the design under the bench, so that its cell
# instances match the netlist's.
must read_saif -scope mainmast_wsr_tb/dut $::env(ACTIVITY_FILE)

# Annotated share
# A pin counts as annotated when its own activity was read from the file.
# On the ungated clock network the timer takes the clock's own rate instead
# (origin clock), which is counted apart. Every other pin is listed beside
# the report and fails the estimate.
set pins         0
set annotated    0
set clock_pins   0
set unannotated  {}
set objects [concat [get_pins -quiet -of_objects [get_cells *]] [get_ports *]]
foreach object $objects {
  if {[get_property $object direction] in {power ground internal}} continue
  if {[get_nets -quiet -of_objects $object] eq ""} continue
  incr pins
  switch [lindex [get_property $object activity] 2] {
    saif    { incr annotated }
    clock   { incr clock_pins }
    default { lappend unannotated [get_full_name $object] }
  }
}
set handle [open [file rootname $report].unannotated.txt w]
puts $handle [join $unannotated "\n"]
close $handle
set share [expr {$pins ? 100.0 * ($annotated + $clock_pins) / $pins : 0.0}]
if {[llength $unannotated] || $pins == 0} {
  lappend failures [format "%d of %d pins without activity from the file (%.3f%% annotated), listed in %s" \
    [llength $unannotated] $pins $share [file rootname $report].unannotated.txt]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set power_report [file rootname $report].power.rpt
report_power -digits 6 > $power_report
report_power -instances [get_cells $macros] -digits 6 > [file rootname $report].macros.rpt

# Group lines: internal, switching, leakage and total in W
array set power {}
set handle [open $power_report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
         $line -> name internal switching leakage total]} {
    set power($name) [list $internal $switching $leakage $total]
  }
}
close $handle
foreach name {Sequential Combinational Clock Macro Total} {
  if {![info exists power($name)]} {
    lappend failures "no $name line in $power_report"
    set power($name) {0 0 0 0}
  }
}

# Logic power
# The macros' own lines are their internal and leakage power, which the
# view may carry. They are taken off the total. The switching of the nets
# that the macros drive stays in logic, because those are the logic's wires
# and input pins.
set macro_internal 0.0
set macro_leakage  0.0
foreach name $macros {
  set inst [get_cells $name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set macro_internal [expr {$macro_internal + $internal}]
  set macro_leakage  [expr {$macro_leakage + $leakage}]
}
lassign $power(Total) total_internal total_switching total_leakage total
set logic [expr {$total - $macro_internal - $macro_leakage}]
if {!($logic > 0.0)} {
  lappend failures "logic power is $logic W"
}

proc milliwatts {watts} {
  return [format "%8.3f" [expr {$watts * 1000.0}]]
}

set lines {}
lappend lines "design        $::env(ODB_FILE)"
lappend lines "activity      $::env(ACTIVITY_FILE)"
lappend lines "wires         $wire_source"
lappend lines [format "constraints   %s, clk %.3f ns, propagated" $sdc $period_ns]
lappend lines [format "annotated     %d of %d pins (%.3f%%), %d of them at the clock's own rate" \
  [expr {$annotated + $clock_pins}] $pins $share $clock_pins]
lappend lines ""
lappend lines [format "%-14s %8s %8s %8s %8s  mW" group internal switching leakage total]
foreach name {Clock Sequential Combinational Macro} {
  set values {}
  foreach value $power($name) {
    lappend values [milliwatts $value]
  }
  lappend lines [format "%-14s %s %s %s %s" [string tolower $name] {*}$values]
}
lappend lines [format "%-14s %s %s %s %s" total [milliwatts $total_internal] [milliwatts $total_switching] \
  [milliwatts $total_leakage] [milliwatts $total]]
lappend lines ""
lappend lines "macro lines   [milliwatts $macro_internal] internal [milliwatts $macro_leakage] leakage mW,\
 taken off the total"
lappend lines "logic power   [milliwatts $logic] mW"

set handle [open $report a]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
verdict $failures
