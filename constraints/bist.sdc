# ----------------------------------------------------------------------------
# bist.sdc    memory BIST mode at 1.5 GHz
# ----------------------------------------------------------------------------

set constraints_dir  [file dirname [info script]]
# The 1.6 GHz grade's files set their own period and source this one.
if {![info exists clock_period]} {
  set clock_period   666.7
}
set west_delay       270
set north_test_delay 330

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

source [file join $constraints_dir clock.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off while BIST runs at speed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# bist_start is static during a test. The constant stops at the first flop of
# its synchronizer, so the controllers, collars and the engine's reset are
# timed from the synchronizer as ordinary register paths.
set_case_analysis 1 [get_ports bist_start]

# ----------------------------------------------------------------------------
# Interfaces and variation
# ----------------------------------------------------------------------------

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]
