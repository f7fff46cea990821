# test clock on every clock pin
create_clock -name test_clk -period 40.0 [get_ports {clk_core fwd_clk}]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift with test mode on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The resets are ordinary tester inputs here, because test_mode bypasses
# their synchronizers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
