source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan.tcl
read_stage 3_pdn
read_constraints $::env(SDC)
set_parasitics

# The global placer drew the register port's clk_reg registers toward the
# register decode at the east edge, which stretched the clk_reg tree across
# the die with 3.6 ns of skew, and moving them afterwards left their tie
# cells and input logic behind. They are fixed in the strip west of the
# partitions while the rest is placed around them. Each stands level with
# the port that it serves, found through up to three cells: placed in name
# order, the strip carried 300 um wires between registers and pins and
# overflowed at global routing (trial T8).
proc port_level {inst depth} {
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set step 0} {$step < $depth} {incr step} {
    set levels {}
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isClocked]} {
          continue
        }
        foreach bterm [$net getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend levels [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        # resets, enables and selects reach every register: not followed
        if {[$net getITermCount] > 4} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $seen [$neighbour getName]]} {
            dict set seen [$neighbour getName] 1
            lappend next $neighbour
          }
        }
      }
    }
    if {[llength $levels] > 0} {
      return [expr {[tcl::mathop::+ {*}$levels] / double([llength $levels])}]
    }
    set front $next
  }
  return ""
}

set fixed_registers {}
if {[info exists strip_clock]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {2 * 3.78}]
  set targets {}
  set unplaced 0
  foreach cell [all_registers -clock $strip_clock] {
    set inst [sta::sta_to_db_inst $cell]
    set target [port_level $inst 3]
    if {$target eq ""} {
      set target [expr {round($strip_y * $dbu)}]
      incr unplaced
    }
    lappend targets [list $target [$inst getName] $inst]
  }
  # one register in every other row, since the strip is one flop wide and
  # its clock buffers, port buffers and diodes need the rows between
  set slot -1
  set strip_top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
  }
  set slots [expr {int(($strip_top - $strip_y) / $pitch)}]
  foreach entry [lsort -real -index 0 [lsort -index 1 $targets]] {
    lassign $entry target name inst
    set wanted [expr {round(($target / double($dbu) - $strip_y) / $pitch)}]
    set slot [expr {max($slot + 1, $wanted)}]
    lappend order [list $inst $slot]
  }
  # registers pushed past the top slot move down together
  set excess [expr {$slot - ($slots - 1)}]
  set index 0
  foreach pair $order {
    lassign $pair inst slot
    if {$excess > 0} {
      set slot [expr {max($index, $slot - $excess)}]
    }
    set y [expr {$strip_y + $slot * $pitch}]
    $inst setLocation [expr {round($strip_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend fixed_registers $inst
    incr index
  }
  puts "global_place: $index $strip_clock registers fixed in the west strip level with their ports, $unplaced with no port within three cells"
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

# Lanes 1 and 2 feed both exchange links, and the single register of such a
# bit sat between the two north corners with a long wire on one side or the
# other (run F4). A clone of it drives the east port. Fixing every link
# register at its corner put up to 1.1 ns of wire in front of it and
# congested the north edge (run F5 trial), so the placer keeps them free.
if {[info exists link_registers]} {
  set block [ord::get_db_block]
  set clones 0
  foreach net [$block getNets] {
    set west [lsearch -inline -all -glob [lmap bterm [$net getBTerms] {$bterm getName}] xw_out*]
    set east [lsearch -inline -all -glob [lmap bterm [$net getBTerms] {$bterm getName}] xe_out*]
    if {[llength $west] == 0 || [llength $east] == 0} {
      continue
    }
    set register [[net_driver $net] getInst]
    set clone [odb::dbInst_create $block [$register getMaster] "[$register getName]_east"]
    foreach iterm [$register getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set east_net [odb::dbNet_create $block "[$net getName]_east_link"]
    [$clone findITerm Q] connect $east_net
    foreach name $east {
      set bterm [$block findBTerm $name]
      $bterm disconnect
      $bterm connect $east_net
    }
    # The net kept the name of an east port, which the written netlist
    # would read as that port's bit, so it takes its west port's name.
    $net rename [lindex $west 0]
    incr clones
  }
  puts "global_place: $clones exchange registers cloned for the east link"
}

# Capture flops stand over their converter pins, the rising and falling
# half-word of a bit one above the other. Neighbouring pins are 9.6 um apart
# and a flop is 16.8 um wide, so odd pins take the next two rows. The row at
# the edge stays free for the port buffers.
proc site_x {x} {
  return [expr {round(round($x / 0.48) * 0.48 * 1000)}]
}

if {[info exists capture_registers]} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $capture_registers [$inst getName] -> half bit]} {
      set box [[lindex [[$block findBTerm "adc_data\[$bit\]"] getBPins] 0] getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $half $inst]
    }
  }
  set pins [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]]
  foreach flop $flops {
    lassign $flop pin_x half inst
    set row [expr {1 + 2 * ([lsearch $pins $pin_x] % 2) + ($half eq "fall")}]
    set x [expr {($pin_x - [[$inst getMaster] getWidth] / 2) / 1000.0}]
    $inst setLocation [site_x $x] [expr {round(($margin_y + $row * 3.78) * 1000)}]
    $inst setPlacementStatus FIRM
    lappend fixed_registers $inst
  }
  puts "global_place: [llength $flops] capture flops fixed over [llength $pins] pins"
}

# The OR chain that carries the estimator's read word south registers each
# pair's word once. Left to the placer, those registers sat in the column's
# gaps among the buses and overflowed them. Each pair's registers stand in a
# block of rows west of the column, level with the gap above its lower
# memory, so that one link of the chain spans one pair pitch.
if {[info exists chain_registers]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram && [regexp $memory_pattern [$inst getName] -> bank pair]} {
      dict set memories $bank$pair [$inst getBBox]
    }
  }
  set column_x [expr {[[dict get $memories a0] xMin] / double($dbu)}]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp $chain_registers [$inst getName] -> pair bit]} {
      continue
    }
    set low [expr {[[dict get $memories b$pair] yMax] / double($dbu) + $sram_halo}]
    set row [expr {$bit % $chain_rows}]
    set slot [expr {$bit / $chain_rows}]
    set x [expr {$column_x - $sram_halo - ($slot + 1) * $chain_pitch}]
    set y [expr {ceil(($low - $margin_y) / 3.78) * 3.78 + $margin_y + $row * 3.78}]
    $inst setLocation [site_x $x] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend fixed_registers $inst
    incr placed
  }
  if {$placed == 0} {
    error "global_place: no register matches $chain_registers"
  }
  puts "global_place: $placed chain registers fixed west of the column"
}

# Write-data latches stand in the row next to their memory's halo, each
# over its A_DIN pin (11.24 um apart, a latch is 7.68 um wide).
if {[info exists write_latches]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp $write_latches [$inst getName] -> memory bit]} {
      continue
    }
    set macro [$block findInst $memory.u_macro]
    if {$macro eq "NULL"} {
      error "global_place: no memory $memory.u_macro for [$inst getName]"
    }
    set pin [$macro findITerm "A_DIN\[$bit\]"]
    set box [$pin getBBox]
    set macro_box [$macro getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2) / double($dbu)}]
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
      set edge [expr {[$macro_box yMin] / double($dbu) - $sram_halo - 3.78}]
      set y [expr {floor(($edge - $margin_y) / 3.78) * 3.78 + $margin_y}]
    } else {
      set edge [expr {[$macro_box yMax] / double($dbu) + $sram_halo}]
      set y [expr {ceil(($edge - $margin_y) / 3.78) * 3.78 + $margin_y}]
    }
    $inst setLocation [site_x $x] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend fixed_registers $inst
    incr placed
  }
  if {$placed == 0} {
    error "global_place: no latch matches $write_latches"
  }
  puts "global_place: $placed write latches fixed over their memory pins"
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
