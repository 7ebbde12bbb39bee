# ----------------------------------------------------------------------------
# report_timing.tcl    slow-corner timing of a saved stage in each mode
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (the stage), MODE (the name of a constraints/*.sdc)
# and REPORT_DIR. Each mode takes a session of its own, because a second
# SDC would add to the first. Parasitics are estimated from placement.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

file mkdir $::env(REPORT_DIR)
set summary [open $::env(REPORT_DIR)/summary.txt a]

set mode $::env(MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

set report $::env(REPORT_DIR)/$mode.rpt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
puts $summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
  $mode $setup_wns $setup_tns $hold_wns]

# Worst endpoints
with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end
}
set file [open $::env(REPORT_DIR)/$mode.endpoints w]
puts $file $endpoints
close $file
close $summary
