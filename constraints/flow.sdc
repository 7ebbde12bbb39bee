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

# test_mode is held constant in every mode, so a setup check from it is no
# path. scan_en is held low in func and bist and changes only at the 5 ns
# shift clock, where shift.sdc gives it the 2.5 ns budget of the scan and BIST
# pins and sign-off times its setup to every scan flop's SE in the shift mode;
# at the functional clock its setup is no path. The hold of both stays timed
# here, so that the scan-enable tree and the shift paths get hold repair.
set_false_path -setup -from [get_ports {test_mode scan_en}]
