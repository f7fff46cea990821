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
set shared_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  foreach cell {sg13g2_tiehi sg13g2_tielo} {
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $cell} {
          lappend tied [list [[$iterm getBBox] xMin] $iterm [$driver getInst] $net]
        }
      }
    }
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
        incr shared_ties
      }
      incr index
    }
  }
}
puts "place: $shared_ties memory tie cells removed"
buffer_ports -inputs -outputs

estimate_parasitics -placement

# electrical repair, then setup repair by sizing and buffering
# repair_design leaves long chains of the smallest buffer on high-fanout
# nets, which only timing-driven repair replaces.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -max_passes 200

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
