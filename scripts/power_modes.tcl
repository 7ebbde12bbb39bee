# ----------------------------------------------------------------------------
# power_modes.tcl    power of the final layout in one mode and corner
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, MODE (func, bist or shift), CORNER (slow, typical
# or fast), MACRO_VIEW (the macro's view without power), SPEF_FILE (written
# by the first run, read by the others), REPORT_DIR, FLOW_HOME.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set mode     $::env(MODE)
set corner   $::env(CORNER)
set report   $::env(REPORT_DIR)

foreach name {ODB_FILE MACRO_VIEW} {
  if {![file exists $::env($name)]} {
    puts "POWER FAIL: no file $::env($name) ($name)"
    exit 1
  }
}

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_[dict get {slow SS typical TT fast FF} $corner]_nldm_*.lib*]
  }
}
read_liberty $::env(MACRO_VIEW)
read_db $::env(ODB_FILE)

# Mode constraints against the built tree
set ::clock_tree_built 1
# The grade's constraints carry a suffix (_1g6).
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/$mode$sdc_suffix.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The rules hold one model, so one extraction serves every corner.
set spef $::env(SPEF_FILE)
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Stated activity, not a simulation. Every net that the mode does not hold
# toggles a set number of times a cycle with a duty of 0.5, and the timer
# takes every clock net at the full clock, as if each clock gate were open.
# The planning figure of 0.1 serves func and bist, although BIST holds the
# engine in reset. In shift, random fill passes every flop, so each net
# toggles 0.5 times a cycle. rst_n and e_ready stay high, and in shift the
# functional inputs are still.
set activity [dict get {func 0.1 bist 0.1 shift 0.5} $mode]
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input_ports [get_ports {rst_n e_ready}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {bist_start}] -activity 0 -duty [expr {$mode eq "bist" ? 1 : 0}]
if {$mode eq "shift"} {
  set_power_activity -input_ports [get_ports {w_*}] -activity 0 -duty 0
}

# Macro power
# The view carries none, so each macro adds a stated figure. An accessed
# macro takes the specification's 3.5 mW at 1.5 GHz, and every macro is
# taken as accessed in every cycle (the BIST case, and the sign-off's
# assumption in func). In shift at 200 MHz every macro is again taken as
# accessed in every cycle: the 0.2 mW of an idle macro plus the 3.3 mW above
# it scaled to the shift clock.
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
set macro_mw [dict get [dict create \
  func  3.5 \
  bist  3.5 \
  shift [expr {0.2 + 3.3 * 0.6667 / $period_ns}]] $mode]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_power -digits 4 > $report/$mode.$corner.power.rpt

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macros != 36} {
  puts "POWER FAIL: $macros macros in the layout, 36 expected"
  exit 1
}

# Total line of the group report: internal, switching, leakage, total in W
set total_line ""
set handle [open $report/$mode.$corner.power.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Total\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> internal switching leakage total]} {
    set total_line $line
  }
}
close $handle
if {$total_line eq ""} {
  puts "POWER FAIL: no total in $report/$mode.$corner.power.rpt"
  exit 1
}

set logic_mw  [expr {$total * 1000.0}]
set macros_mw [expr {$macros * $macro_mw}]
set line [format "%-6s %-8s %5.3f ns  activity %4.2f  internal %6.2f  switching %6.2f  leakage %5.2f  logic %6.2f  macros %6.2f  total %6.2f mW" \
  $mode $corner $period_ns $activity [expr {$internal * 1000}] [expr {$switching * 1000}] [expr {$leakage * 1000}] \
  $logic_mw $macros_mw [expr {$logic_mw + $macros_mw}]]
puts $line
set handle [open $report/summary.txt a]
puts $handle $line
close $handle
