# clocks
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
foreach q {0 1 2 3} {
  create_clock -name fwd_clk$q -period 7.2727 [get_ports fwd_clk$q]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# A duty cycle of 45 to 55% moves the falling edge by up to 0.364 ns, so
# half-cycle paths of each fwd_clk carry that on top of the usual setup margin.
foreach q {0 1 2 3} {
  set_clock_uncertainty -setup 0.564 -rise_from fwd_clk$q -fall_to fwd_clk$q
  set_clock_uncertainty -setup 0.564 -fall_from fwd_clk$q -rise_to fwd_clk$q
  set_clock_uncertainty -hold 0.05 -rise_from fwd_clk$q -fall_to fwd_clk$q
  set_clock_uncertainty -hold 0.05 -fall_from fwd_clk$q -rise_to fwd_clk$q
}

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

# converter pins, against each fwd_clk pin
foreach q {0 1 2 3} {
  set adc_data [get_ports adc${q}_data\[*\]]
  set_input_delay -clock fwd_clk$q -max 2.336 $adc_data
  set_input_delay -clock fwd_clk$q -min 1.3 $adc_data
  set_input_delay -clock fwd_clk$q -clock_fall -max 2.336 -add_delay $adc_data
  set_input_delay -clock fwd_clk$q -clock_fall -min 1.3 -add_delay $adc_data

  set_input_delay -clock fwd_clk$q -max 5.973 [get_ports adc${q}_frame]
  set_input_delay -clock fwd_clk$q -min 1.3 [get_ports adc${q}_frame]
}

# output to the dsp
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 3.3 [get_ports {dsp_data[*] dsp_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dsp_data[*] dsp_valid}]

# register port
set outside [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 16.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan outputs
# Nothing reads scan_out in functional mode, but the flop that ends a chain
# may sit in clk_reg. A short clk_core budget keeps that path timed and met
# at the closest edges of the two clocks (3.6 ns apart), and 0.1 ns leaves
# the chain end's wire to the west edge the rest of the cycle.
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 0.1 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# resets
set max_crossing 7.2727

# rst_core_n is asynchronous and clears only the clk_core reset synchronizer.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {u_core_reset_sync.stage*/RESET_B}]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_core_reset_sync.stage*/RESET_B}]

# rst_reg_n is asynchronous and clears only the clk_reg reset synchronizer.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_pins {u_reg_reset_sync.stage*/RESET_B}]
set_false_path -hold -from [get_ports rst_reg_n] -to [get_pins {u_reg_reset_sync.stage*/RESET_B}]

# rst_adc_n is asynchronous and goes straight to the quads, which
# synchronize it into fwd_clk and clk_core.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports rst_adc_n] -to [get_pins {u_quad*/adc_rst_n}]
set_false_path -hold -from [get_ports rst_adc_n] -to [get_pins {u_quad*/adc_rst_n}]

# register port handshake
# The request level enters a two-flop synchronizer in clk_core.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins u_register_port.request_level/CLK] -to [get_pins u_register_port.u_request_sync.stage1/D]
set_false_path -hold -from [get_pins u_register_port.request_level/CLK] -to [get_pins u_register_port.u_request_sync.stage1/D]

# The core side's state enters a two-flop synchronizer in clk_reg.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins u_register_port.core_live/CLK] -to [get_pins u_register_port.u_core_live_sync.stage1/D]
set_false_path -hold -from [get_pins u_register_port.core_live/CLK] -to [get_pins u_register_port.u_core_live_sync.stage1/D]

# The done level enters a two-flop synchronizer in clk_reg.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins u_register_port.done_level/CLK] -to [get_pins u_register_port.u_done_sync.stage1/D]
set_false_path -hold -from [get_pins u_register_port.done_level/CLK] -to [get_pins u_register_port.u_done_sync.stage1/D]

# The access fields are held from before the request level rises until done
# is seen, and clk_core loads them only after its synchronized request.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins {u_register_port.held_*/CLK}] -to [get_pins {host_write/D host_addr*/D host_wdata*/D}]
set_false_path -hold -from [get_pins {u_register_port.held_*/CLK}] -to [get_pins {host_write/D host_addr*/D host_wdata*/D}]

# The read data is held from before the done level rises until the next
# access, and clk_reg loads it only after its synchronized done.
set_max_delay $max_crossing -ignore_clock_latency -from [get_pins {u_register_port.read_hold*/CLK}] -to [get_pins {reg_rdata*/D}]
set_false_path -hold -from [get_pins {u_register_port.read_hold*/CLK}] -to [get_pins {reg_rdata*/D}]

# scan lockup latches
# A lockup latch joins chain segments of two clocks. The scan data input of
# the next flop has a setup check even with scan_en at 0, so the shift path
# is bounded like any crossing. The latches exist from scan stitching on.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay $max_crossing -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
