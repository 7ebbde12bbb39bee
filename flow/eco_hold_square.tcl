# ----------------------------------------------------------------------------
# eco_hold_square.tcl    hold repair of the routed square on its extraction
# ----------------------------------------------------------------------------

# The square's hold is repaired once after global routing, on the routes'
# estimate, where the avenues are full enough that the repair stops short of
# its margin. The routed database is therefore timed on its own extraction
# at both corners, and hold buffers go in where a path has less than
# ECO_HOLD_MARGIN at the fast corner, as long as setup keeps
# ECO_SETUP_MARGIN at the slow one. Without that bound, in run sq12, two
# buffers of this repair took 12 ps from sign-off's worst setup path. The
# fillers make way, and the nets of new or moved cells are routed again.

# Environment: ODB_FILE (the routed database, rewritten in place),
# FLOW_HOME, REPORT_DIR, DONT_USE_CELLS, ECO_HOLD_MARGIN and
# ECO_SETUP_MARGIN (ps).
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $libs/fakeram_256x64.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source [file join [file dirname [info script]] global_route.tcl]

proc extract {name} {
  set spef [file join $::env(REPORT_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

define_process_corner -ext_model_index 0 X
extract eco_hold_before
utl::info FLW 80 [format "hold eco: worst hold %.1f ps, worst setup %.1f ps before" \
  [worst_slack -min] [worst_slack -max]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
if {![dict size $fillers]} {
  utl::error FLW 81 "no filler cells in $::env(ODB_FILE)"
}
remove_fillers

# The clock cells keep their places, so that no clock wire is routed again
# without the clock's layers and rules. In run sq14 the legalizer moved
# clones on AV2's trunk, whose rerouted wire came out 13% over its span.
set places [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[regexp {^(clock_|clkbuf_)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement [dict keys $fillers]
check_placement

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} continue
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] eq [$inst getLocation]} continue
    incr moved
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -output_drc $::env(REPORT_DIR)/eco_hold_route_drc.rpt
if {![design_is_routed]} {
  utl::error FLW 82 "the hold repair left unrouted nets"
}

extract eco_hold_after
utl::info FLW 83 [format "hold eco: %d cells added, %d moved, %d nets routed again, worst hold %.1f ps, worst setup %.1f ps after" \
  $added $moved [dict size $touched] [worst_slack -min] [worst_slack -max]]
write_db $::env(ODB_FILE)
