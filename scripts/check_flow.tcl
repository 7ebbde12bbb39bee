# ----------------------------------------------------------------------------
# check_flow.tcl    routed design against the pending list
# ----------------------------------------------------------------------------

# Environment: ODB_FILE (the routed stage), DRC_REPORT (the router's),
# PENDING (signoff/pending), MODE, FLOW_HOME. One mode a session, since a
# second SDC would add to the first. Setup is timed at the slow corner and
# hold at the fast one, on extracted wires. A finding fails unless the
# pending list names its sign-off check; a check that cannot run fails.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set mode     $::env(MODE)

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

set pending {}
set handle [open $::env(PENDING)]
foreach line [split [read $handle] \n] {
  if {[regexp {^mainmast_wsr:(\S+)\s+(.*)$} $line -> check reason]} {
    dict set pending $check $reason
  }
}
close $handle

set failures 0
proc finding {check text} {
  global pending failures
  if {[dict exists $pending $check]} {
    puts "pending  $check: $text"
  } else {
    puts "FAIL     $check: $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $libs/fakeram_256x64.lib
}
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Constraints that match nothing show as warnings while the SDC is read;
# make's recipe looks for them in this session's log.
set ::clock_tree_built 1
# The grade's constraints carry a suffix (_1g6).
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc constraints/$mode$sdc_suffix.sdc
set_propagated_clock [all_clocks]
puts "constraints $mode read"

# ----------------------------------------------------------------------------
# Placement, supplies and wires
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  if {[catch {check_placement} message]} {
    finding placement "check_placement: $message"
  }
  set unpowered 0
  set unrouted 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unpowered} {
    finding grid "$unpowered supply pins on no net"
  }
  if {$unrouted} {
    finding routing "$unrouted nets without wires"
  }
  puts "supplies and wires checked"

  # Router's violations
  set handle [open $::env(DRC_REPORT)]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations} {
    finding routing "$violations violations left by the router"
  }
  puts "router violations $violations"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(ODB_FILE).check.[file tail $mode].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Unconstrained endpoints show as a warning with their count; make's
# recipe looks for it in this session's log.
check_setup -unconstrained_endpoints
set setup [worst_slack -max -corner slow]
set hold  [worst_slack -min -corner fast]
puts [format "timing %s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $mode $setup $hold]
if {$setup < 0} {
  finding slack [format "setup WNS %.1f ps in %s at slow" $setup $mode]
}
if {$hold < 0} {
  finding slack [format "hold WNS %.1f ps in %s at fast" $hold $mode]
}

if {$failures} {
  puts "FLOW CHECK FAIL ($mode): $failures findings not pending"
  exit 1
}
puts "FLOW CHECK PASS ($mode)"
