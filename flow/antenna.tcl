# The global routing stage's router setup and its end: antenna repair on the
# global routes, then the stage's database. global_route.tcl sources this
# file. A level that sets antenna_session has its antenna repair run in a
# session of its own: global_route.tcl writes 7_global_route_repaired and
# starts openroad on this file with ANTENNA_SESSION set.
#
# On the top, antenna repair in the session that had routed and repaired
# rerouted the nets of its first diodes for more than an hour, in three tries
# of run F17, with or without the clock gate's wide rule and with 5 in place
# of 50 congestion rounds. Read from that session's database, the same repair
# took 10 seconds (trial G3).

# routing layers and their adjustments
proc global_route_layers {} {
  global global_max_layer max_layer layer_adjustments
  set_routing_layers -signal Metal2-$global_max_layer -clock Metal2-$global_max_layer
  # Crowded Metal2 slows detailed routing most, so the global router leaves
  # it the largest share of free tracks.
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {$global_max_layer ne $max_layer} {
    set_global_routing_layer_adjustment $global_max_layer 1.0
  }
}

# Partition pins on a gcell row that lies mostly over the partition count
# as overflow, so the grid is shifted to start a row at the partitions'
# north edge.
proc global_route_origin {} {
  global sram gcell_size
  set origin {0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram} {
      set origin [list 0 [expr {[[$inst getBBox] yMax] % round($gcell_size * 1000)}]]
    }
  }
  return $origin
}

# antenna diodes where the global routes break the ratio, and the stage's end;
# with reroute set, every net is routed again around the diodes on the
# stage's grid origin
proc finish_global_route {origin iterations {reroute 0}} {
  global out antenna_rounds antennas_after_route antenna_options
  set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 5}]
  if {![info exists antennas_after_route]} {
    set start [clock seconds]
    repair_antennas -iterations $rounds -ratio_margin 30 {*}$antenna_options
    puts "global_route: antenna repair took [expr {[clock seconds] - $start}] s"
  }
  check_placement -verbose
  global_connect

  # Once the incremental route after repair had left congestion, antenna
  # repair ended with no violation but without routes (EST-0005 on the top,
  # run F5). The nets are then routed again around the placed diodes.
  if {$reroute || [catch {estimate_parasitics -global_routing} message]} {
    if {$reroute} {
      puts "global_route: every net routed again around the diodes on grid origin $origin"
    } else {
      puts "global_route: no routes after antenna repair ($message), routing again"
    }
    global_route -congestion_iterations $iterations -congestion_report_file $out/7_congestion_final.rpt \
      -grid_origin $origin -allow_congestion
    puts "global_route: [check_antennas] nets over the antenna ratio after routing again"
    estimate_parasitics -global_routing
  }
  report_stage_timing 7_global_route
  write_stage 7_global_route
}

# the antenna session: the routes and settings of the routing session
if {[info exists ::env(ANTENNA_SESSION)]} {
  source $::env(FLOW_DIR)/common.tcl
  read_stage_corners 7_global_route_repaired
  if {[info exists level_dont_use]} {
    set_dont_use $level_dont_use
  }
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set_parasitics
  global_route_layers
  # The routing session's incremental route leaves the router's grid origin
  # at 0 0 (global_route -start_incremental sets it so), and its guides and
  # gcell grid lie on that grid, on which the repair runs. With the first
  # route's origin set for the repair, the guides that it wrote again were
  # 2.7 um off the others (run F17, fourth try).
  grt::set_grid_origin 0 0
  grt::set_allow_congestion 1
  set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]
  grt::set_congestion_iterations $iterations
  # Every net is then routed again on the stage's origin, whose gcell rows
  # start at the partitions' north edge. The top's runs F5 to F10 reached
  # detailed routing on such a route, through the stage's fallback after
  # EST-0005. On the incremental route's guides, with rows across that
  # edge, detailed routing stood at about 10,000 violations after five
  # passes, nearly all in the strip at the partitions' north edge (run F17,
  # fifth try).
  finish_global_route [global_route_origin] $iterations 1
}
