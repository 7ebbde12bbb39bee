# ----------------------------------------------------------------------------
# views.tcl    hand-off views of the final layout at one corner
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, CORNER (slow or fast), VIEWS (the output folder),
# MODEL_CONSTRAINTS (the folder of the timing models' constraints) and
# FLOW_HOME. The slow session extracts the wires and writes the SPEF,
# netlist and LEF, and later sessions read that SPEF. With MODE (func, bist
# or shift) a session writes that mode's constraints alone. Only the
# corner's libraries are loaded, so that each model keeps its own delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
set views    $::env(VIEWS)
set spef     $views/mainmast_wsr.spef

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_[dict get {slow SS fast FF} $corner]_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
if {$corner eq "slow" && ![info exists ::env(MODE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The mode's own file, driving cells included, with the port budgets tied to
# the built tree's mean arrival as sign-off ties them
set ::clock_tree_built 1
if {[info exists ::env(MODE)]} {
  # The grade's constraints carry a suffix (_1g6).
  set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
  read_sdc constraints/$::env(MODE)$sdc_suffix.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/mainmast_wsr_$::env(MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model constraints keep no case analysis, so that the scan and BIST
# pins have arcs too, and no driving cell, which would be counted into every
# arc.
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc $::env(MODEL_CONSTRAINTS)/func$sdc_suffix.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name mainmast_wsr_$corner $views/mainmast_wsr_$corner.lib

# ----------------------------------------------------------------------------
# Views that do not depend on the corner
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_verilog $views/mainmast_wsr.v
  write_abstract_lef -bloat_occupied_layers $views/mainmast_wsr.lef
}
