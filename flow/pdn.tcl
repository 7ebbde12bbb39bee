# ----------------------------------------------------------------------------
# pdn.tcl    M1 rails, M5 to M7 straps and the SoC's M8 and M9 grid
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block's supply pins are the M9 straps, where the SoC's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Block straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.80 -offset 2.000

# SoC straps
# M8 and M9 repeat at the SoC's pitch of 21.6 um for each supply, so that
# the block joins the SoC's grid wherever it is placed on that pitch.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.60 -offset 4.000

# Vias
# The cut pitches keep the V6 and V8 arrays to the deck's spacing; the
# generator's default arrays stand closer.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply stripes run west to east on M4 and take the M5 straps
# that cross them.
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro -layers {M4 M5}
