# ----------------------------------------------------------------------------
# report_timing.tcl    slow-corner timing of a saved stage in each mode
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (the stage), MODE (the name of a constraints/*.sdc)
# and REPORT_DIR. Each mode takes a session of its own, because a second
# SDC would add to the first. Optional: CORNER (slow or fast), CLOCK_TREE=1
# for a stage with its tree built, and EXTRACT=1 for a routed stage, whose
# wires are then extracted; else placement estimates them.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set tree     [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
set extract  [expr {[info exists ::env(EXTRACT)] && $::env(EXTRACT)}]

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_[dict get {slow SS fast FF} $corner]_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

file mkdir $::env(REPORT_DIR)
set summary [open $::env(REPORT_DIR)/summary.txt a]

set mode $::env(MODE)
if {$tree} {
  set ::clock_tree_built 1
}
# The grade's constraints carry a suffix (_1g6).
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/$mode$sdc_suffix.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/$mode.$corner.spef
  read_spef $::env(REPORT_DIR)/$mode.$corner.spef
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT_DIR)/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
puts $summary [format "%-6s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns]

# Worst endpoints
with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end
}
set file [open $::env(REPORT_DIR)/$mode.$corner.endpoints w]
puts $file $endpoints
close $file
close $summary
