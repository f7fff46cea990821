set centre [expr {$die_width / 2.0}]
set top_edge [expr {$die_height - $margin_y}]
set east_edge [expr {$die_width - $margin_x}]

# converter, centred on the south edge, lanes 0 and 1 west of the clock
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend bits "adc_data\[[expr {7 * $lane + $bit}]\]"
  }
  lappend lanes $bits
}
set converter [concat [lindex $lanes 0] [lindex $lanes 1] [ports fwd_clk adc_frame] [lindex $lanes 2] [lindex $lanes 3]]
set converter_pitch 9.6
set half_span [expr {$converter_pitch * ([llength $converter] - 1) / 2.0}]
place_along $converter south [expr {$centre - $half_span}] [expr {$centre + $half_span}]

# clock and resets, centred on the north edge
place_along [ports clk_core core_rst_n adc_rst_n] north [expr {$centre - 9.6}] [expr {$centre + 9.6}]

# test, raw samples, coefficient bus and buffer status on the west half of the north edge
set west_north [ports test_mode scan_en scan_in* scan_out* raw_data* \
  cfg_sel cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_commit \
  eb_ready eb_frame eb_slip eb_release]
place_along $west_north north [expr {$margin_x + 10.0}] [expr {$centre - 20.0}]

# corrected samples on the east half of the north edge
place_along [ports out_data* out_valid] north [expr {$centre + 20.0}] [expr {$east_edge - 10.0}]

# exchange at the north end of the side edges, each input level with the neighbour's output
set exchange_pitch 2.52
set west_ports [ports xw_out* xw_in*]
set east_ports [ports xe_in* xe_out*]
set exchange_bottom [expr {$top_edge - 20.0 - $exchange_pitch * ([llength $west_ports] - 1)}]
place_along $west_ports west [expr {$top_edge - 20.0}] $exchange_bottom
place_along $east_ports east [expr {$top_edge - 20.0}] $exchange_bottom
