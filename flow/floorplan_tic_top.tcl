set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [master_size tic_quad] quad_width quad_height

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_instance {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc keep_out {x1 y1 x2 y2} {
  global dbu
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

proc keep_out_around {inst halo} {
  set box [$inst getBBox]
  keep_out [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]
}

# partitions side by side along the south edge, channels empty
set quads [instances_of tic_quad]
if {[llength $quads] != 4} {
  error "floorplan: expected four tic_quad instances, found [llength $quads]"
}
set index 0
foreach quad $quads {
  set x [expr {$quad_x + $index * ($quad_width + $quad_channel)}]
  place_instance $quad $x $quad_y R0
  keep_out_around $quad $quad_halo
  if {$index > 0} {
    keep_out [expr {$x - $quad_channel}] $margin_y $x [expr {$quad_y + $quad_height}]
  }
  incr index
}
set quads_east [expr {$quad_x + 4 * $quad_width + 3 * $quad_channel}]

# All eight memories stand in a column at the east edge, next to the
# estimator, in four facing pairs whose pins face the logic between them.
# A row of memories above the partitions closed the band there to every
# layer but Metal5, and its read and write buses had to cross the die.
set column_x [expr {floor(($die_width - $margin_x - $sram_width) / $site_width) * $site_width}]
set pair_pitch [expr {2 * $sram_height + $sram_face_gap + $sram_back_gap}]
set column_top [expr {$die_height - $margin_y - $sram_halo}]
foreach memory [instances_of $sram] {
  if {![regexp $memory_pattern [$memory getName] -> bank quad]} {
    error "floorplan: memory [$memory getName] does not match $memory_pattern"
  }
  set pair_top [expr {$column_top - $quad * $pair_pitch}]
  if {$bank eq "a"} {
    place_instance $memory $column_x [expr {$pair_top - $sram_height}] R0
  } else {
    place_instance $memory $column_x [expr {$pair_top - 2 * $sram_height - $sram_face_gap}] MX
  }
  keep_out_around $memory $sram_halo
}

# Rows are cut across the whole channel width, since the global placer still
# drops a few cells into a channel under a blockage alone.
cut_rows -halo_width_x [expr {$quad_channel / 2.0}] -halo_width_y $quad_halo

# converter pins under the partition pins they feed
set converter_pins {fwd_clk adc_frame}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend converter_pins "adc_data\[$bit\]"
}
foreach quad $quads {
  foreach pin $converter_pins {
    set iterm [$quad findITerm $pin]
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "floorplan: [$quad getName]/$pin is not wired straight to a port"
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer Metal2 -location [list $x 0] \
      -pin_size {0.2 1.0} -force_to_die_boundary
  }
}

# core clock in the channel between quads 1 and 2
set clock_x [expr {$quad_x + 2 * $quad_width + 1.5 * $quad_channel}]
place_along [ports clk_core] south $clock_x $clock_x

# corrected samples in the east quarter of the south edge, in the order the DSP takes them
place_along [ports dsp_data* dsp_valid] south [expr {$quads_east + 40.0}] [expr {$die_width - $margin_x - 10.0}]

# register port and resets low on the west edge, test pins above them
set west_ports [ports clk_reg reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* \
  rst_core_n rst_adc_n rst_reg_n test_mode scan_en scan_in* scan_out*]
place_along $west_ports west [expr {$quad_y + 40.0}] [expr {$quad_y + $quad_height}]
