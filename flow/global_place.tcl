source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
read_stage 3_pdn
read_constraints $::env(SDC)
set_parasitics

# The global placer drew the register port's clk_reg registers toward the
# register decode at the east edge, which stretched the clk_reg tree across
# the die with 3.6 ns of skew, and moving them afterwards left their tie
# cells and input logic behind. They are fixed next to their pins in the
# strip west of the partitions while the rest is placed around them.
set fixed_registers {}
if {[info exists strip_clock]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  set registers [lmap cell [all_registers -clock $strip_clock] {list [get_full_name $cell] $cell}]
  foreach pair [lsort -index 0 $registers] {
    set inst [sta::sta_to_db_inst [lindex $pair 1]]
    # one register in every other row, since the strip is one flop wide and
    # its clock buffers, port buffers and diodes need the rows between
    set x $strip_x
    set y [expr {$strip_y + $index * 2 * 3.78}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend fixed_registers $inst
    incr index
  }
  puts "global_place: $index $strip_clock registers fixed in the west strip"
}

# The output registers were drawn up to 1.1 mm from their pins, which put
# a millimetre of wire into the output budget and spread their clock
# arrivals by 1 ns. Each is fixed over its pin in a band of rows along the
# edge while the rest is placed.
if {[info exists pinned_outputs]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set drivers {}
  foreach port [get_ports $pinned_outputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getInst]]
      }
    }
  }
  set index 0
  foreach pair [lsort -integer -index 0 $drivers] {
    lassign $pair x inst
    set width [[$inst getMaster] getWidth]
    set y [expr {round(($margin_y + ($index % $pinned_rows) * 3.78) * $dbu)}]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus FIRM
    lappend fixed_registers $inst
    incr index
  }
  puts "global_place: $index output registers fixed over their pins"
}

# timing-driven placement stays off, since it has failed with scan flops on this kit
global_placement -density $place_density
foreach inst $fixed_registers {
  $inst setPlacementStatus PLACED
}

# chains by location, once the flops have places
stitch_scan $scan_chains $scan_band $sync_first_stage
if {$level eq "tic_top"} {
  join_partition_chains tic_quad
}
global_connect

write_stage 4_global_place
