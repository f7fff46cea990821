source $::env(FLOW_DIR)/common.tcl
source $flow_dir/extract.tcl
set mode $::env(MODE)
set stage $::env(ECO_STAGE)
read_stage_corners $::env(ECO_INPUT)
if {[info exists level_dont_use]} {
  set_dont_use $level_dont_use
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_flow_constraints
} else {
  read_constraints $::env(MODE_SDC)
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# routed parasitics
rename_port_nets
extract_in_session $::env(ECO_INPUT)
report_stage_timing ${stage}_before

# The top's functional ECO takes a second round on its own extracted result
# when that still misses setup or an electrical limit: repair estimates the
# nets that it changes, and only extraction after routing shows them. In
# trial E3 the scan ECO's electrical repair, blind to the functional paths,
# then put a two-drive buffer on a functional path and cost it 0.47 ns,
# where a second functional round would have repaired with timing in view.
set eco_rounds [expr {$level eq "tic_top" && $mode eq "func" ? 2 : 1}]
set input $::env(ECO_INPUT)
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  set net_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }

  # Nets at the input's router violations are routed again too (run F5 of
  # the top left detailed routing with 5 shorts, which its ECO's reroute
  # cleared).
  set marked {}
  foreach name [violated_nets $out/${input}_drc.rpt] {
    dict set marked $name 1
  }
  puts "$stage: [dict size $marked] nets at the input's router violations"

  # The own clock tree's nets carry a non-default rule, whose wires detailed
  # routing does not keep whole when it starts from a routed database: after
  # the top's functional ECO of run F6, 37 of its 57 nets were open in the
  # layout, none before. They are routed afresh with the changed nets. Only
  # the rules that the level keeps through global routing (clock_ndr_kept)
  # are taken; the partition's tree builder rules routed whole in its ECO.
  set ruled 0
  set kept_rules [expr {[info exists clock_ndr_kept] ? $clock_ndr_kept : {}}]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![$net isSpecial] && [$rule getName] in $kept_rules} {
      dict set marked [$net getName] 1
      incr ruled
    }
  }
  puts "$stage: $ruled nets with a non-default rule routed afresh"

  # At the top, the wires of these nets are taken off before the incremental
  # route starts. It counts every wire in the database as used tracks and
  # gives them back only for the nets that it reroutes itself; a wire
  # destroyed behind its back stays counted. In run F6's functional ECO, and
  # again in trial E2 with the grid origin set, nets that the repair touched
  # were routed round the quads through the tracks that their own old wires
  # still held (_19672_/D from 778 um of guides to 6,984 um, 6.3 ns of slew).
  # The partition, whose ECO reroutes a few tens of nets in free space, keeps
  # the order of its signed-off run F5 (all wires taken off after repair):
  # with the top's order its scan ECO added 10 cells where run F5 added 14, so
  # its views would change under a top that is balanced against them.
  set free_tracks [expr {$level eq "tic_top"}]
  set touched 0
  set clock_touched {}
  proc take_off_wire {net} {
    global touched clock_touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_touched [$net getName]
    }
    incr touched
  }
  if {$free_tracks} {
    foreach name [dict keys $marked] {
      take_off_wire [$block findNet $name]
    }
  }

  set origin [route_grid_origin]
  puts "$stage: incremental global route on grid origin $origin"

  # repair against the routed wires
  global_route -start_incremental -grid_origin $origin
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $eco_setup_margin -sequence unbuffer,sizeup,swap,buffer -max_passes 200
  if {[info exists repair_design_again]} {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Only new and resized cells move. The others are locked while the new ones
  # are legalized around them.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # nets whose pins changed, moved or were resized
  proc changed_nets {} {
    global block marked net_before
    set nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      if {[dict exists $marked $name] || ([dict exists $net_before $name] && [dict get $net_before $name] eq [net_pins $net])} {
        continue
      }
      lappend nets $net
    }
    return $nets
  }
  if {!$free_tracks} {
    foreach name [dict keys $marked] {
      take_off_wire [$block findNet $name]
    }
    foreach net [changed_nets] {
      take_off_wire $net
    }
  }

  # Congestion left by the new cells is for detailed routing to settle, and
  # its violations are reported, so the incremental route may end with it
  # (the top's scan ECO of run F5 stopped here on GRT-0232). At the top, the
  # router takes off the wires of the nets that the repair touched and routes
  # them again where their pins moved.
  global_route -end_incremental -grid_origin $origin -congestion_report_file $out/${stage}_congestion.rpt \
    -allow_congestion

  # At the top, every other net whose pins changed, moved or were resized
  # loses what is left of its wires and is routed again on its guides.
  if {$free_tracks} {
    foreach net [changed_nets] {
      take_off_wire $net
    }
  }
  if {[llength $clock_touched]} {
    puts "$stage: [llength $clock_touched] clock nets rerouted: [lrange $clock_touched 0 19]"
  }
  puts "$stage: [llength $changed] cells added or resized, $touched nets rerouted"

  # Antenna repair routes the diodes' nets again in the session's global
  # router, which marks their guides congested where the incremental route
  # ended with congestion, and detailed routing then refuses them all
  # (DRT-0352, the top's functional ECO of run F6). The incremental route was
  # allowed to end congested, so those guides are written again unmarked.
  proc clear_congested_guides {} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
      set guides [$net getGuides]
      set congested 0
      foreach guide $guides {
        if {[$guide isCongested]} {
          set congested 1
          break
        }
      }
      if {!$congested} {
        continue
      }
      set kept [lmap guide $guides {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]
      }]
      foreach guide $guides {
        odb::dbGuide_destroy $guide
      }
      foreach entry $kept {
        lassign $entry layer via_layer box jumper term
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
      }
      incr nets
    }
    puts "eco: guides of $nets nets marked congested written again unmarked"
  }

  # With nothing changed the wires are the input's, and so are its router
  # markers.
  set iterations [expr {[info exists route_iterations] ? $route_iterations : 64}]
  if {$touched == 0 && [llength $changed] == 0} {
    file copy -force $out/${input}_drc.rpt $out/${stage}_drc.rpt
  } else {
    detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter $iterations -verbose 1
    set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 3}]
    for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
      repair_antennas {*}$antenna_options
      clear_congested_guides
      detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter $iterations -verbose 1
    }
  }
  check_antennas -report_file $out/${stage}_antennas.rpt
  if {![design_is_routed]} {
    error "$stage: unrouted nets remain"
  }
  set markers [regexp -all {violation type} [read [open $out/${stage}_drc.rpt]]]
  puts "$stage: $markers router violations"

  write_stage $stage
  extract_in_session $stage
  report_stage_timing $stage

  set slack [lindex [exec head -1 $out/${stage}_timing.rpt] end]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$eco_round == $eco_rounds || ($slack >= 0 && $electrical == 0)} {
    break
  }
  puts "$stage: round $eco_round ends at setup $slack ns with $electrical slew and capacitance misses"
  foreach kind {timing drc antennas} {
    file copy -force $out/${stage}_$kind.rpt $out/${stage}_round${eco_round}_$kind.rpt
  }
  set input $stage
}
