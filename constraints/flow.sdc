# ----------------------------------------------------------------------------
# flow.sdc    layout constraints covering every mode at 1.5 GHz
# ----------------------------------------------------------------------------

# Synthesis, placement and repair time all three modes at once: scan_en,
# test_mode and bist_start stay free, so that functional, BIST and scan
# paths are all repaired for setup at the fast clock and for hold.

set constraints_dir  [file dirname [info script]]
# The 1.6 GHz grade's files set their own period and source this one.
if {![info exists clock_period]} {
  set clock_period   666.7
}
set west_delay       270
set north_test_delay 330

source [file join $constraints_dir clock.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]

# ----------------------------------------------------------------------------
# Static test controls
# ----------------------------------------------------------------------------

# test_mode and scan_en are constant in func and bist, and in shift they
# have 2.5 ns of the 5 ns period, so their setup at the functional clock is
# no real path. Their hold stays timed, so that the shift paths get hold
# repair.
set_false_path -setup -from [get_ports {test_mode scan_en}]
