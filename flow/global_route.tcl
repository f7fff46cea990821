source $::env(FLOW_DIR)/common.tcl
read_stage_corners 6_cts
if {[info exists level_dont_use]} {
  set_dont_use $level_dont_use
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics
source $flow_dir/antenna.tcl
global_route_layers
# A level may route its clock nets without the tree builder's wide rule,
# keeping only the rules that it names (the top's own trunk and band wires),
# and not on the nets whose names match clock_ndr_stripped.
if {[info exists clock_ndr] && !$clock_ndr} {
  set kept [expr {[info exists clock_ndr_kept] ? $clock_ndr_kept : {}}]
  set stripped_names [expr {[info exists clock_ndr_stripped] ? $clock_ndr_stripped : {}}]
  set stripped 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    set named 0
    foreach pattern $stripped_names {
      if {[string match $pattern [$net getName]]} {
        set named 1
      }
    }
    if {$rule ne "NULL" && ([$rule getName] ni $kept || $named)} {
      $net setNonDefaultRule NULL
      incr stripped
    }
  }
  puts "global_route: wide rule taken off $stripped clock nets, kept: $kept"
}

# Antenna diodes at the partitions' and memories' edges
# (flow/edge_diodes.tcl), placed before any route so that the router routes
# round them. make's EDGE_DIODES turns them on; it stays 0 until a top
# built with them is signed off.
if {$level eq "tic_top" && [info exists ::env(EDGE_DIODES)] && $::env(EDGE_DIODES)} {
  source $flow_dir/edge_diodes.tcl
  place_edge_diodes [ord::get_db_block] $sram {clk_core fwd_clk} {adc_data* adc_frame} \
    {A_ADDR* A_MEN A_WEN A_REN}
}

set origin [global_route_origin]
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]
global_route -congestion_iterations $iterations -congestion_report_file $out/7_congestion.rpt -verbose \
  -grid_origin $origin -allow_congestion

# repair against global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer -max_passes 200
if {[info exists repair_design_again]} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}
set hold_options [expr {[info exists hold_buffer_percent] ? "-max_buffer_percent $hold_buffer_percent" : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
# A level may route every net again after repair in place of the
# incremental route, which left the top congested in the memory column and
# the strip above the partitions (run F17). Antenna repair on that route gave
# up the kept wide rule one net at a time and restarted its rounds after
# each, and had not finished after 70 minutes.
if {[info exists reroute_after_repair]} {
  detailed_placement -max_displacement $displacement
  global_route -congestion_iterations $iterations -congestion_report_file $out/7_congestion_repair.rpt \
    -grid_origin $origin -allow_congestion
} else {
  global_route -start_incremental
  detailed_placement -max_displacement $displacement
  global_route -end_incremental -congestion_report_file $out/7_congestion_repair.rpt -allow_congestion
}

if {[info exists antenna_session]} {
  write_stage 7_global_route_repaired
  puts "global_route: antenna repair in a session of its own"
  exec env ANTENNA_SESSION=1 openroad -no_splash -exit $flow_dir/antenna.tcl >@ stdout 2>@ stderr
} else {
  finish_global_route $origin $iterations
}
