# ----------------------------------------------------------------------------
# bist_1g6.sdc    memory BIST mode of the 1.6 GHz grade
# ----------------------------------------------------------------------------

set clock_period 625

source [file join [file dirname [info script]] bist.sdc]
