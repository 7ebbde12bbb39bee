# ----------------------------------------------------------------------------
# clock.sdc    clk definition shared by every mode
# ----------------------------------------------------------------------------

# Units are ps and fF, those of the cell libraries. The mode file sets
# clock_period before it sources this file.

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
