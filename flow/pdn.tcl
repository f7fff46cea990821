source $::env(FLOW_DIR)/common.tcl
read_stage 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {$level eq "tic_top"} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "tic_quad"} {
  # rails fed by upright Metal4 stripes, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins Metal4
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal4 -width 2.2 -spacing 4.0 -pitch 50.4 -offset 20.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 Metal4}
} else {
  # Metal5 straps run over the partitions and memories, TopMetal1 stripes are the block's pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal4 -width 2.2 -spacing 4.0 -pitch 50.4 -offset 20.0
  add_pdn_stripe -grid core -layer Metal5 -width 2.6 -spacing 4.0 -pitch 60.48 -offset 20.0 -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
  add_pdn_connect -grid core -layers {Metal1 Metal4}
  add_pdn_connect -grid core -layers {Metal4 Metal5}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}

  # partitions join the straps through their own Metal4 stripes
  define_pdn_grid -name partitions -macro -cells tic_quad -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid partitions -layers {Metal4 Metal5}

  # memory supply pins are upright on Metal4 and need straps that cross them
  define_pdn_grid -name memories -macro -cells $sram -voltage_domains CORE -halo 2.0 -grid_over_boundary
  add_pdn_stripe -grid memories -layer Metal5 -width 2.6 -spacing 4.0 -pitch 20.16 -offset 6.0
  add_pdn_connect -grid memories -layers {Metal4 Metal5}
  add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
}
pdngen

# every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "pdn: $open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/pdn_$net.rpt
}
puts "pdn: every supply pin connected, grid checked"

write_stage 3_pdn
