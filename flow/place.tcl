source $::env(FLOW_DIR)/common.tcl
read_stage 4_global_place
read_flow_constraints
set_parasitics

# slow corner with the sign-off margins
set_timing_derate -late [expr {1.0 + $derate}]

# Synthesis leaves one tie cell for each constant, which drove the reset
# pins of 2,415 registers without reset. Each load gets its own tie cell, and
# each port its own buffer.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# A memory has 158 tied inputs, and a tie cell for each crowded the gaps
# between the memories' pin edges. Tied memory pins share a tie cell in
# groups of eight, the kit's fanout limit, in the order of their position.
# So do the reset pins of the write-data latches in front of each memory,
# which have no reset.
proc tied_driver {iterm cell} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $cell} {
      return [list [$driver getInst] $net]
    }
  }
  return {}
}

proc share_ties {tied} {
  set removed 0
  set index 0
  foreach entry [lsort -integer -index 0 $tied] {
    lassign $entry x iterm tie net
    if {$index % 8 == 0} {
      set shared $net
    } else {
      $iterm disconnect
      $iterm connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    incr index
  }
  return $removed
}

set shared_ties 0
set latch_groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram} {
    foreach cell {sg13g2_tiehi sg13g2_tielo} {
      set tied {}
      foreach iterm [$inst getITerms] {
        set driver [tied_driver $iterm $cell]
        if {[llength $driver]} {
          lappend tied [list [[$iterm getBBox] xMin] $iterm {*}$driver]
        }
      }
      incr shared_ties [share_ties $tied]
    }
  } elseif {$master eq "sg13g2_dllrq_1" && [string match *write_held* [$inst getName]]} {
    set iterm [$inst findITerm RESET_B]
    set driver [tied_driver $iterm sg13g2_tiehi]
    if {[llength $driver]} {
      set memory [regsub {\.[^.]*$} [$inst getName] {}]
      dict lappend latch_groups $memory [list [[$iterm getBBox] xMin] $iterm {*}$driver]
    }
  }
}
set shared_latch_ties 0
dict for {memory tied} $latch_groups {
  incr shared_latch_ties [share_ties $tied]
}
puts "place: $shared_ties memory tie cells removed, $shared_latch_ties latch tie cells removed in [dict size $latch_groups] groups"
buffer_ports -inputs -outputs
if {[info exists level_dont_use]} {
  set_dont_use $level_dont_use
}

# Converter pin buffers stand at their pins in the row under each partition,
# which then holds nothing else, so that every lane of a quad sees the same
# buffer and wire. Moved off their pins by legalization, they spread the
# lanes of quad 2 to 0.52 ns (run F4).
if {[info exists pinned_inputs]} {
  set block [ord::get_db_block]
  set row_y [expr {round($margin_y * 1000)}]
  # global_connect skips cells marked do-not-touch, so the buffers are tied
  # to the supply first (run F5 left them unconnected).
  global_connect
  set pinned 0
  set taken {}
  foreach port [get_ports $pinned_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "place: [get_full_name $port] drives [$inst getName], not a port buffer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
      $inst setLocation [expr {$x - $x % 480}] $row_y
      lappend taken [list [expr {$x - $x % 480}] [expr {$x - $x % 480 + [[$inst getMaster] getWidth]}]]
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
      incr pinned
    }
  }

  # The placer's grid takes a blocked site for no row, so the blockages only
  # fill the gaps between the fixed buffers.
  set edges [lsort -integer -index 0 $taken]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tic_quad"} {
      continue
    }
    set box [$inst getBBox]
    set from [$box xMin]
    foreach edge $edges {
      lassign $edge left right
      if {$right <= [$box xMin] || $left >= [$box xMax]} {
        continue
      }
      if {$left > $from} {
        odb::dbBlockage_create $block $from $row_y $left [expr {$row_y + 3780}]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < [$box xMax]} {
      odb::dbBlockage_create $block $from $row_y [$box xMax] [expr {$row_y + 3780}]
    }
  }
  puts "place: $pinned converter pin buffers fixed at their pins"
}

estimate_parasitics -placement

# electrical repair, then setup repair by sizing and buffering
# repair_design leaves long chains of the smallest buffer on high-fanout
# nets, which only timing-driven repair replaces.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -max_passes 200
if {[info exists repair_design_again]} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  source $flow_dir/fanout.tcl
  split_fanout 8 sg13g2_buf_4
}

# Repeaters that repair_design drops over a partition must travel half its
# height to reach a row, beyond the default displacement limit.
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner
estimate_parasitics -placement
set report $out/5_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: [exec head -3 $report | tr \\n { }]"

write_stage 5_place

# picture of the placed level
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 $out/5_place.png
