source $::env(FLOW_DIR)/common.tcl
read_stage_corners 7_global_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

set iterations [expr {[info exists route_iterations] ? $route_iterations : 64}]
# A report of the router's violations every 4 passes shows where a run that
# does not converge stands before it ends.
detailed_route -output_drc $out/8_route_drc.rpt -output_maze $out/8_maze.log \
  -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 4

# antennas that only the detailed routes show
set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 3}]
for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
  repair_antennas {*}$antenna_options
  detailed_route -output_drc $out/8_route_drc.rpt \
    -droute_end_iter $iterations -verbose 1
}
check_antennas -report_file $out/8_antennas.rpt
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
set markers [regexp -all {violation type} [read [open $out/8_route_drc.rpt]]]
puts "8_route: $markers router violations"
write_stage 8_route
