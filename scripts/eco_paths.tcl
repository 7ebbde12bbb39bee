# ----------------------------------------------------------------------------
# eco_paths.tcl    slack of the paths through a metal change's spares
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (the revision's final database), MODE, CORNER (slow
# for setup, fast for hold), REPORT_DIR, and SPEF_FILE, the sign-off's
# parasitics of that corner. The spares
# of the change carry the property eco_change. Each input pin of each such
# spare gives one line of PATHS_FILE: the worst path through it, setup at
# the slow corner and hold at the fast one, in the mode's constraints.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
set mode     $::env(MODE)

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_[dict get {slow SS fast FF} $corner]_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

set ::clock_tree_built 1
# The grade's constraints carry a suffix (_1g6).
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/$mode$sdc_suffix.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set delay [dict get {slow max fast min} $corner]
file mkdir $::env(REPORT_DIR)
set paths [open $::env(REPORT_DIR)/paths.$mode.$corner.csv w]
puts $paths "mode,corner,check,pin,startpoint,endpoint,slack_ps"

set block [ord::get_db_block]
set pins 0
set changed {}
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst eco_change] ne "NULL"} {
    lappend changed [list [$inst getName] $inst]
  }
}
foreach item [lsort -index 0 $changed] {
  set inst [lindex $item 1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match spare_*_high [$net getName]] || [string match spare_*_low [$net getName]]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set found [find_timing_paths -through [get_pins $pin_name] -path_delay $delay -group_path_count 1]
    if {![llength $found]} {
      utl::error FLW 90 "no $delay path through $pin_name in $mode"
    }
    set path [lindex $found 0]
    puts $paths [format "%s,%s,%s,%s,%s,%s,%.1f" $mode $corner [dict get {max setup min hold} $delay] $pin_name \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
    report_checks -through [get_pins $pin_name] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> $::env(REPORT_DIR)/paths.$mode.$corner.rpt
    incr pins
  }
}
close $paths
if {!$pins} {
  utl::error FLW 91 "no spare carries eco_change in $::env(ODB_FILE)"
}
utl::info FLW 92 "$pins pins of the change timed in $mode at $corner"
