# ----------------------------------------------------------------------------
# eco_bist_1g6.tcl    bist-mode setup of the routed grade, by Vt swaps
# ----------------------------------------------------------------------------

# With bist_start held at 1, the timer of the flow's check, at the slow
# corner on extracted wires, gave one correlator path of the grade 3 to
# 5 ps less than its setup, and the same path +16 ps with the pin left
# free: some cells take slower conditional arcs under that constant. With
# both corners loaded, and at sign-off, the path had +16 to +21 ps, and
# global-route estimates showed nothing. The routed database is therefore
# timed in bist mode in a session of its own at the slow corner, and the
# LVT cells of each path under ::eco_setup_aim take their SLVT twins, the
# slowest first. A twin has the same footprint and pins, so no wire
# changes.

# Environment: ODB_FILE (the routed database, rewritten in place),
# FLOW_HOME and RESULTS_DIR.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set db       [ord::get_db]
set ::eco_setup_aim 5.0

foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/bist_1g6.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) eco_bist.spef]
write_spef $spef
read_spef $spef

set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::eco_setup_aim]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    set slowest ""
    set longest 0
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      set delay [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] ne "output"} continue
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master]} continue
      if {[$db findMaster [regsub {_L$} $master _SL]] eq "NULL"} continue
      if {$delay > $longest} {
        set longest $delay
        set slowest $inst
      }
    }
    if {$slowest eq ""} continue
    set master [[$slowest getMaster] getName]
    $slowest swapMaster [$db findMaster [regsub {_L$} $master _SL]]
    lappend swapped "[$slowest getName] $master"
    incr changed
  }
  if {!$changed} break
}
utl::info FLW 54 [format "bist setup: %d cells to SLVT, worst setup in bist %.1f ps" \
  [llength $swapped] [worst_slack -max]]
foreach cell $swapped {
  utl::info FLW 55 "bist setup: $cell to SLVT"
}
file delete $spef
if {[llength $swapped]} {
  write_db $::env(ODB_FILE)
}
