# ----------------------------------------------------------------------------
# shift.sdc    scan shift mode at 200 MHz
# ----------------------------------------------------------------------------

set constraints_dir  [file dirname [info script]]
set clock_period     5000
set north_test_delay 2500

# The west stream takes the budget of every other port in shift.
set west_delay       330

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

source [file join $constraints_dir clock.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode holds every clock gate open. scan_en is not held: the tester
# changes it between shift and capture, so it is timed with the budget of the
# scan and BIST pins from the pin to every scan flop's SE, and the scan flops'
# D and SI paths are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# bist_start is not held in shift. It is a tester input with the north
# budget, and its two-flop synchronizer is timed as ordinary register paths
# at the shift clock.

# ----------------------------------------------------------------------------
# Interfaces and variation
# ----------------------------------------------------------------------------

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]
