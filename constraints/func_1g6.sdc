# ----------------------------------------------------------------------------
# func_1g6.sdc    functional mode of the 1.6 GHz grade
# ----------------------------------------------------------------------------

set clock_period 625

source [file join [file dirname [info script]] func.sdc]
