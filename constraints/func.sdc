# ----------------------------------------------------------------------------
# func.sdc    functional mode at 1.5 GHz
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

# Scan is off in function: the scan flops take D and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST is idle in function. bist_start passes a two-flop synchronizer, and
# the constant stops at its first flop, so the engine's reset path from the
# synchronizer stays timed as an ordinary register path.
set_case_analysis 0 [get_ports bist_start]

# ----------------------------------------------------------------------------
# Interfaces and variation
# ----------------------------------------------------------------------------

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]
