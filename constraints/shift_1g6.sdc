# ----------------------------------------------------------------------------
# shift_1g6.sdc    scan shift mode of the 1.6 GHz grade
# ----------------------------------------------------------------------------

# Shift keeps the 5 ns period of the 1.5 GHz part.
source [file join [file dirname [info script]] shift.sdc]
