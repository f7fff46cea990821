# clocks
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name fwd_clk -period 7.2727 [get_ports fwd_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# A duty cycle of 45 to 55% moves the falling edge by up to 0.364 ns, so
# half-cycle paths of fwd_clk carry that on top of the usual setup margin.
set_clock_uncertainty -setup 0.564 -rise_from fwd_clk -fall_to fwd_clk
set_clock_uncertainty -setup 0.564 -fall_from fwd_clk -rise_to fwd_clk
set_clock_uncertainty -hold 0.05 -rise_from fwd_clk -fall_to fwd_clk
set_clock_uncertainty -hold 0.05 -fall_from fwd_clk -rise_to fwd_clk

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls are low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only shift inputs, which scan_en closes, so it is tied
# off here to keep it out of the functional budgets.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# converter pins, against the fwd_clk pin
# The window is the top's, narrowed by 0.1 ns for its port buffers and wires.
set adc_data [get_ports {adc_data[*]}]
set_input_delay -clock fwd_clk -max 2.436 $adc_data
set_input_delay -clock fwd_clk -min 1.2 $adc_data
set_input_delay -clock fwd_clk -clock_fall -max 2.436 -add_delay $adc_data
set_input_delay -clock fwd_clk -clock_fall -min 1.2 -add_delay $adc_data

set_input_delay -clock fwd_clk -max 6.073 [get_ports adc_frame]
set_input_delay -clock fwd_clk -min 1.2 [get_ports adc_frame]

# clk_core ports, against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set control_inputs [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] cfg_commit eb_release core_rst_n}]
set_input_delay {*}$outside -max 2.909 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

set link_inputs [get_ports {xw_in[*] xe_in[*]}]
set_input_delay {*}$outside -max 3.273 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

set link_outputs [get_ports {xw_out[*] xe_out[*]}]
set_output_delay {*}$outside -max 5.455 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

set core_outputs [get_ports {raw_data[*] out_data[*] out_valid cfg_rdata[*] eb_ready eb_frame eb_slip}]
set_output_delay {*}$outside -max 5.091 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan outputs
# Nothing reads scan_out in functional mode, but the flop that ends a chain
# may sit in any clock. A short clk_core budget keeps even a half-cycle path
# from a falling fwd_clk flop timed and met.
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# converter reset
set max_crossing 7.2727

# adc_rst_n is asynchronous. It clears the fwd_clk reset synchronizer and
# enters the clk_core synchronizer as data, so both get one core period. The
# zero input delay only gives the bound a launch point; the hold check is
# false below.
set_input_delay -clock clk_core 0.0 [get_ports adc_rst_n]
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports adc_rst_n] -to [get_pins {u_capture.u_reset_sync.stage*/RESET_B u_align.u_adc_reset_sync.stage1/D}]
set_false_path -hold -from [get_ports adc_rst_n] -to [get_pins {u_capture.u_reset_sync.stage*/RESET_B u_align.u_adc_reset_sync.stage1/D}]

# fwd_clk to clk_core
# The frame toggle, the frame error toggle, the two clock toggles and the ready level each enter a
# two-flop synchronizer. One core period bounds their wire delay, so that an
# edge is never taken a cycle later than the synchronizer allows for.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins {frame_toggle/CLK error_toggle/CLK clock_toggle/CLK fall_toggle/CLK ready/CLK}] -to [get_pins {u_align.u_frame_sync.stage1/D u_align.u_error_sync.stage1/D u_align.u_clock_sync.stage1/D u_align.u_fall_sync.stage1/D u_align.u_ready_sync.stage1/D}]
set_false_path -hold -from [get_pins {frame_toggle/CLK error_toggle/CLK clock_toggle/CLK fall_toggle/CLK ready/CLK}] -to [get_pins {u_align.u_frame_sync.stage1/D u_align.u_error_sync.stage1/D u_align.u_clock_sync.stage1/D u_align.u_fall_sync.stage1/D u_align.u_ready_sync.stage1/D}]

# A buffer word is written at least three core cycles before the read
# register takes it, so its read path needs one core period at most.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins {storage*/CLK}] -to [get_pins {buffer_word*/D}]
set_false_path -hold -from [get_pins {storage*/CLK}] -to [get_pins {buffer_word*/D}]

# scan lockup latches
# A lockup latch joins chain segments of two clocks. The scan data input of
# the next flop has a setup check even with scan_en at 0, so the shift path
# is bounded like any crossing. The latches exist from scan stitching on.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay $max_crossing -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
