# ----------------------------------------------------------------------------
# ports.sdc    drivers, loads and port budgets by interface
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Before the
# clock tree is built at_mean_arrival gives the ideal clock. The mode file sets
# west_delay and north_test_delay, the budgets of the west stream and of the
# scan and BIST pins, scan_en among them.

source /opt/signoff/sdc.tcl

set west_inputs   [get_ports w_*]
set east_inputs   [get_ports e_ready]
set east_outputs  [get_ports {e_valid e_sop e_eop e_resp e_data[*] e_decision[*]}]
set north_inputs  [get_ports {rst_n test_mode}]
set test_inputs   [get_ports {bist_start scan_en scan_in[*]}]
set test_outputs  [get_ports {bist_done bist_fail bist_fail_macro[*] scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# West stream from the read-channel detector
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max $west_delay $west_inputs
set_input_delay {*}$outside -min 0   $west_inputs

# ----------------------------------------------------------------------------
# East port to the LDPC decoder
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 330 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 330 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 330               $north_inputs
set_input_delay  {*}$outside -min 0                 $north_inputs
set_input_delay  {*}$outside -max $north_test_delay $test_inputs
set_input_delay  {*}$outside -min 0                 $test_inputs
set_output_delay {*}$outside -max $north_test_delay $test_outputs
set_output_delay {*}$outside -min 0                 $test_outputs
