source $::env(FLOW_DIR)/common.tcl
read_stage_corners 5_place
if {[info exists level_dont_use]} {
  set_dont_use $level_dont_use
}
read_flow_constraints
set_parasitics
estimate_parasitics -placement

# clock trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8.
repair_clock_inverters
if {$level eq "tic_top"} {
  source $flow_dir/clock_top.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -repair_clock_nets -balance_levels {*}$cts_options
}

# Clock buffers dropped over a partition travel up to half its height to a row.
detailed_placement -max_displacement $displacement

# Port budgets count from the mean register clock once the tree is built,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $out/6_cts_skew.rpt w]
close $report
foreach corner [dict keys $repair_corners] {
  report_clock_skew -scenes $corner >> $out/6_cts_skew.rpt
  report_clock_latency -scenes $corner >> $out/6_cts_skew.rpt
}

write_stage 6_cts_tree

# setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,buffer -max_passes 200
set hold_options [expr {[info exists hold_buffer_percent] ? "-max_buffer_percent $hold_buffer_percent" : ""}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 6_cts
write_stage 6_cts
