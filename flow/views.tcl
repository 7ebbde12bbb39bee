# ----------------------------------------------------------------------------
# views.tcl    hand-off views of the final layout at one corner
# ----------------------------------------------------------------------------

# Environment: ODB_FILE, CORNER (slow or fast), VIEWS (the output folder,
# holding the constraints without driving cells), FLOW_HOME. Only the
# corner's libraries are loaded, so that each view keeps its own delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
set views    $::env(VIEWS)

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_[dict get {slow SS fast FF} $corner]_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl

# Functional constraints against the built tree
set ::clock_tree_built 1
read_sdc $views/constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mainmast_wsr_$corner.spef
read_spef $views/mainmast_wsr_$corner.spef

# Timing view
write_timing_model -library_name mainmast_wsr_$corner $views/mainmast_wsr_$corner.lib

# Views that do not depend on the corner
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/mainmast_wsr.sdc
  write_abstract_lef -bloat_occupied_layers $views/mainmast_wsr.lef
}
