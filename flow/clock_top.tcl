set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc centre_of {iterm} {
  lassign [box_of [$iterm getBBox]] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# partition insertion from its timing view
proc liberty_insertion {corner} {
  set library [dict get $::repair_corners $corner]
  set file [open $::env(QUAD_DIR)/tic_quad_$library.lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk_core")} $text]
  set pin [string range $text $start [expr {$start + 3000}]]
  set values {}
  foreach side {min max} {
    set pattern ${side}_clock_tree_path
    append pattern {;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
    if {$start < 0 || ![regexp $pattern $pin -> delay]} {
      error "clock_top: no $side clock tree path on clk_core in tic_quad_$library.lib"
    }
    lappend values $delay
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set inner [dict create]
foreach corner [dict keys $repair_corners] {
  dict set inner $corner [liberty_insertion $corner]
}

# free space
set core_box [box_of [$block getCoreArea]]
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [box_of [$blockage getBBox]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [box_of [$inst getBBox]]
    lappend macro_boxes [box_of [$inst getBBox]]
  }
}

# nearest way out of blockages
proc blocking_box {x y} {
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return ""
}

proc free_point {x y {directions {west east south north}}} {
  lassign $::core_box left bottom right top
  set margin 1.0
  set x [expr {min(max($x, $left + $margin), $right - $margin)}]
  set y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
  set best ""
  foreach direction $directions {
    set px $x
    set py $y
    while {[set box [blocking_box $px $py]] ne ""} {
      lassign $box x1 y1 x2 y2
      switch $direction {
        west { set px [expr {$x1 - $margin}] }
        east { set px [expr {$x2 + $margin}] }
        south { set py [expr {$y1 - $margin}] }
        north { set py [expr {$y2 + $margin}] }
      }
      if {$px < $left || $px > $right || $py < $bottom || $py > $top} {
        break
      }
    }
    if {$px < $left || $px > $right || $py < $bottom || $py > $top} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq ""} {
    error "clock_top: no free place near $x $y"
  }
  return [lrange $best 1 2]
}

# nearest x at which an upright wire from y1 to y2 crosses no blockage
proc free_column {x y1 y2} {
  lassign $::core_box left bottom right top
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x - 10.0 * $step}] [expr {$x + 10.0 * $step}]] {
      if {$candidate < $left + 6.0 || $candidate > $right - 6.0} {
        continue
      }
      set crossed 0
      foreach box $::blocked {
        lassign $box bx1 by1 bx2 by2
        if {$candidate > $bx1 - 6.0 && $candidate < $bx2 + 6.0 && $high > $by1 && $low < $by2} {
          set crossed 1
          break
        }
      }
      if {!$crossed} {
        return $candidate
      }
    }
  }
  error "clock_top: no free column near x = $x"
}

# Buffers of the own tree are placed FIRM on a free site of the nearest row,
# because the legalizer moved tree nodes out of the crowded east quarter far
# enough to undo the balance.
set rows {}
foreach row [$block getRows] {
  lappend rows [list {*}[box_of [$row getBBox]] [microns [[$row getSite] getWidth]] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    lappend occupied [box_of [$inst getBBox]]
  }
}

proc overlaps {x1 y1 x2 y2} {
  foreach box [concat $::occupied $::blocked] {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 - 1e-3 && $x2 > $bx1 + 1e-3 && $y1 < $by2 - 1e-3 && $y2 > $by1 + 1e-3} {
      return 1
    }
  }
  return 0
}

proc place_cell {inst x y} {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set ranked {}
  foreach row $::rows {
    lassign $row x1 y1 x2 y2 site orient
    if {$x2 - $x1 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2.0, $x1), $x2 - $width)}]
    set distance [expr {abs($left + $width / 2.0 - $x) + abs(($y1 + $y2) / 2.0 - $y)}]
    lappend ranked [list $distance $left $row]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 40] {
    lassign $entry distance left row
    lassign $row x1 y1 x2 y2 site orient
    set start [expr {$x1 + round(($left - $x1) / $site) * $site}]
    set steps [expr {int(ceil($width / $site))}]
    for {set try 0} {$try < 40} {incr try} {
      foreach sign {1 -1} {
        set px [expr {$start + $sign * $try * $steps * $site}]
        if {$px < $x1 - 1e-3 || $px + $width > $x2 + 1e-3} {
          continue
        }
        if {![overlaps $px $y1 [expr {$px + $width}] [expr {$y1 + $height}]]} {
          $inst setOrient $orient
          $inst setLocation [expr {round($px * $::dbu)}] [expr {round($y1 * $::dbu)}]
          $inst setPlacementStatus FIRM
          lappend ::occupied [list $px $y1 [expr {$px + $width}] [expr {$y1 + $height}]]
          return
        }
      }
    }
  }
  error "clock_top: no free site for [$inst getName] near $x $y"
}

set made_insts {}
set made_nets {}

proc clock_buffer {name location input {master ""}} {
  if {$master eq ""} {
    set master $::clock_buffer
  }
  lassign $location x y
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input
  # The net takes a name of its own: a net and a cell of one name made the
  # written netlist unreadable and the parasitics reader mix them up.
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::made_insts $inst
  lappend ::made_nets $net
  return $net
}

proc net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    return [centre_of $driver]
  }
  set port [lindex [$net getBTerms] 0]
  return [list [microns [[$port getBBox] xMin]] [microns [[$port getBBox] yMin]]]
}

# route along the band, then down a free column
proc clock_route {name input from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  if {$y2 >= $::band_bottom || $y1 < $::band_bottom} {
    set points [list $from [list $x2 $y1] $to]
  } else {
    set column [free_column $x2 $y1 $y2]
    set points [list $from [list $column $y1] [list $column $y2] $to]
  }
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $::clock_repeater_distance - 1e-6)))}]
  set net $input
  for {set stage 1} {$stage < $stages} {incr stage} {
    set net [clock_buffer ${name}_repeater$stage [free_point {*}[point_along $points [expr {$length * $stage / $stages}]]] $net]
  }
  return [clock_buffer $name $to $net]
}

proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set part [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $part && $part > 0} {
      set share [expr {$distance / $part}]
      return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
    }
    set distance [expr {$distance - $part}]
  }
  return [lindex $points end]
}

proc bounds {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc halves {sinks} {
  lassign [bounds $sinks] x1 y1 x2 y2
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

proc box_centre {sinks} {
  lassign [bounds $sinks] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# A tree node stands at the centre of its sinks and leaves a blockage only at
# right angles to the line that splits them, which keeps both halves at equal
# wire length.
proc node_point {sinks} {
  lassign [bounds $sinks] x1 y1 x2 y2
  set across [expr {$x2 - $x1 >= $y2 - $y1 ? {south north} : {west east}}]
  return [free_point {*}[box_centre $sinks] $across]
}

# balanced tree, leaves as {net location}
proc balanced_tree {name input from sinks} {
  lassign [bounds $sinks] x1 y1 x2 y2
  if {max($x2 - $x1, $y2 - $y1) <= $::clock_leaf_span} {
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $input
    }
    return [list [list $input $from]]
  }
  set leaves {}
  set index 0
  foreach half [halves $sinks] {
    set centre [node_point $half]
    set net [clock_route ${name}_$index $input $from $centre]
    lappend leaves {*}[balanced_tree ${name}_$index $net $centre $half]
    incr index
  }
  return $leaves
}

# The registers of a group on the two sides of a macro, split at it, or
# nothing when no macro stands between them.
proc split_at_macro {sinks} {
  lassign [bounds $sinks] x1 y1 x2 y2
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    foreach axis {0 1} {
      if {$axis == 0} {
        lassign [list $bx1 $bx2 $by1 $by2 $y1 $y2] low high across_low across_high from to
      } else {
        lassign [list $by1 $by2 $bx1 $bx2 $x1 $x2] low high across_low across_high from to
      }
      if {$across_low >= $to || $across_high <= $from} {
        continue
      }
      set before {}
      set after {}
      foreach sink $sinks {
        set at [lindex $sink $axis]
        if {$at <= $low} {
          lappend before $sink
        } elseif {$at >= $high} {
          lappend after $sink
        }
      }
      if {[llength $before] && [llength $after] && [llength $before] + [llength $after] == [llength $sinks]} {
        return [list $before $after]
      }
    }
  }
  return {}
}

# register groups by span; a group never spans a macro, since the tree
# builder's buffers between its registers would stand over the macro and be
# legalized beyond it (run F6: leaf buffers of the memory column's registers
# legalized up to 300 um from their registers, and clock pin slew of 199 ps
# there against 150 ps)
proc tap_groups {sinks} {
  set parts [split_at_macro $sinks]
  if {[llength $parts]} {
    set groups {}
    foreach part $parts {
      lappend groups {*}[tap_groups $part]
    }
    return $groups
  }
  lassign [bounds $sinks] x1 y1 x2 y2
  set span [expr {max($x2 - $x1, $y2 - $y1)}]
  if {[llength $sinks] < 2 || $span <= $::clock_tap_span ||
      ([llength $sinks] < 2 * $::clock_tap_sinks && $span <= 2 * $::clock_tap_span)} {
    return [list $sinks]
  }
  set groups {}
  foreach half [halves $sinks] {
    lappend groups {*}[tap_groups $half]
  }
  return $groups
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# taps, through fan buffers beyond the fanout
proc feed_taps {name input from groups} {
  if {[llength $groups] > $::clock_fanout - 1} {
    set centres [lmap group $groups {list {*}[centroid $group] $group}]
    set index 0
    set taps {}
    foreach half [halves $centres] {
      set net [clock_route ${name}_fan$index $input $from [free_point {*}[centroid $half]]]
      lappend taps {*}[feed_taps ${name}_fan$index $net [net_location $net] [lmap entry $half {lindex $entry 2}]]
      incr index
    }
    return $taps
  }
  set taps {}
  foreach group $groups {
    set tap [clock_route ${name}_tap[llength $::tap_names] $input $from [free_point {*}[centroid $group]]]
    lappend ::tap_names [$tap getName]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $tap
    }
    lappend taps $tap
  }
  return $taps
}

proc sink_entry {iterm} {
  return [list {*}[centre_of $iterm] $iterm]
}

# sinks of the core clock
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set partitions {}
set gates {}
set registers {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partitions [sink_entry $iterm]
  } elseif {[string match $clock_gate_pattern [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers [sink_entry $iterm]
  }
}
if {[llength $partitions] == 0} {
  error "clock_top: no partition on clk_core"
}

# A clock gate behind another one would get no tree, so it stops the run.
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]] && [$iterm getInst] ne $gate} {
      error "clock_top: clock gate [[$iterm getInst] getName] behind [$gate getName] is not handled"
    }
  }
}
set band_bottom [tcl::mathfunc::max {*}[lmap entry $partitions {lindex [box_of [[[lindex $entry 2] getInst] getBBox]] 3}]]
puts "clock_top: [llength $partitions] partitions, [llength $gates] clock gates, [llength $registers] registers on clk_core"

# root at the pin and trunk up the channel
# The trunk is one wire with no repeater, since the channel holds no cells.
set trunk_net [clock_buffer clock_root [free_point {*}[centre_of [lindex [$core_port getBPins] 0]]] $core_net]
set band_centre [node_point $partitions]
set tap_net [clock_buffer clock_trunk_tap $band_centre $trunk_net]

# balanced tree over the partitions' clock pins
# Each partition pin, 117 fF in the view, gets a buffer of its own, ahead of
# which its branch is delayed.
set tap_names {}
set band_leaves [balanced_tree clock_band $tap_net $band_centre $partitions]
set partition_drivers {}
foreach leaf $band_leaves {
  lassign $leaf net location
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect [clock_buffer [$net getName]_partition [free_point {*}[centre_of $iterm]] $net]
      lappend partition_drivers [[[$iterm getNet] getFirstOutput] getInst]
    }
  }
}

# top registers by region, on the nearest band leaf
set partition_boxes [lmap entry $partitions {box_of [[[lindex $entry 2] getInst] getBBox]}]
set partitions_west [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]]
set partitions_east [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]]
proc region_of {point} {
  lassign $point x y
  if {$y >= $::band_bottom} {
    return band
  } elseif {$x < $::partitions_west} {
    return west
  } elseif {$x > $::partitions_east} {
    return east
  }
  return under
}
proc by_region {sinks} {
  set regions [dict create]
  foreach entry $sinks {
    dict lappend regions [region_of $entry] $entry
  }
  return [dict values $regions]
}
set leaf_groups [dict create]
foreach part [by_region $registers] {
  foreach group [tap_groups $part] {
    lassign [centroid $group] x y
    set best ""
    foreach leaf $band_leaves {
      lassign [lindex $leaf 1] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf]
      }
    }
    dict lappend leaf_groups [lindex $best 1] $group
  }
}
set core_taps {}
set index 0
dict for {leaf groups} $leaf_groups {
  lassign $leaf net location
  lappend core_taps {*}[feed_taps clock_core$index $net $location $groups]
  incr index
}

# Clock gates stand beside the trunk tap and take the earliest clock, since
# their branches reach the whole estimator and the memory column.
set gate_taps {}
set latch_taps {}
set memory_gates {}
set index 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign $band_centre x y
  set x [expr {$x + 20.0 * ($index + 1)}]
  lassign [free_point $x [expr {$y + 10.0}]] x y
  place_cell $gate $x $y
  $clock_pin disconnect
  $clock_pin connect $tap_net
  set memories {}
  set gated_registers {}
  set latches {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memories [sink_entry $iterm]
    } elseif {[info exists ::write_latches] && [regexp $::write_latches [[$iterm getInst] getName]]} {
      lappend latches [sink_entry $iterm]
    } else {
      lappend gated_registers [sink_entry $iterm]
    }
  }

  # The gate cell is weak, so one strong buffer beside it drives the branches.
  set name clock_gate$index
  set gated_net [clock_buffer $name [free_point [expr {$x + 10.0}] $y] $gated_net]
  set location [net_location $gated_net]
  if {[llength $memories]} {
    set centre [node_point $memories]
    set first [llength $made_insts]
    set memory_net [clock_route ${name}_memory $gated_net $location $centre]
    balanced_tree ${name}_memory $memory_net $centre $memories

    # The memories' delay goes below the gate, since the gate's registers
    # are balanced on their own taps.
    set memory_root [[lindex $made_insts $first] findITerm A]
    lappend memory_gates [list $memory_root [lmap entry $memories {lindex $entry 2}]]
  }
  if {[llength $gated_registers]} {
    set groups {}
    foreach part [by_region $gated_registers] {
      lappend groups {*}[tap_groups $part]
    }
    foreach tap [feed_taps $name $gated_net $location $groups] {
      lappend gate_taps [list $tap $gate]
    }
  }
  # The write-data latches shut on the memories' edge, before the registers
  # that launch their data, so that their D needs no hold buffers (run F12:
  # 384 on the register edge). Their taps carry a lead of their own, only
  # what that hold needs: the memories' full lead set the tree's target
  # 0.24 ns later (trial F13).
  if {[llength $latches]} {
    set groups {}
    foreach part [by_region $latches] {
      lappend groups {*}[tap_groups $part]
    }
    foreach tap [feed_taps ${name}_latch $gated_net $location $groups] {
      lappend latch_taps [list $tap $gate]
    }
  }
  puts "clock_top: [$gate getName] beside the trunk tap, [llength $memories] memories, [llength $gated_registers] registers, [llength $latches] write latches"
  incr index
}

# clk_reg from a tap at its registers
set register_port [$block findBTerm clk_reg]
set register_net [$register_port getNet]
set register_sinks [lmap iterm [$register_net getITerms] {sink_entry $iterm}]
set register_tap [lindex [feed_taps clock_register $register_net [net_location $register_net] [list $register_sinks]] 0]

# trunk and band wires
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getName] ne "TopMetal2"} {
    lappend widths [$layer getName] [expr {2 * [microns [$layer getWidth]]}]
    lappend spacings [$layer getName] [expr {2 * [microns [$layer getSpacing]]}]
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $made_nets {
  if {[$net getName] ni $tap_names} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "clock_top: [llength $made_insts] buffers of the own tree, [llength $tap_names] taps"

# trees below the taps
# The flags repeat the partition's, since the kit's fanout limit of 8 binds
# clock buffers too.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets $tap_names -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $tree_buffers -root_buf sg13g2_buf_16 -repair_clock_nets

# The tree builder's wire repair also buffers the own tree's long nets (run
# F5 put one repeater into the trunk). Such repeaters join the own tree: they
# keep its wide rule and are held with it, so that no later repair resizes
# them and the trunk is never rerouted apart from its wires (the scan ECO of
# run F5 stopped on DRT-0206 at that repeater's output).
set own_nets $made_nets
set joined 0
for {set index 0} {$index < [llength $own_nets]} {incr index} {
  set net [lindex $own_nets $index]
  if {[$net getName] in $tap_names} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $made_insts || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst findITerm X]
    if {![string match wire* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend made_insts $inst
    lappend own_nets [$output getNet]
    assign_ndr -ndr clock_trunk -net [[$output getNet] getName]
    incr joined
  }
}
puts "clock_top: $joined repeaters of the tree builder joined the own tree"

# The kit's clock wire estimate (2.49 ohm and 0.145 fF a micron) is that of
# a narrow lower-metal wire, as the tree builder's leaf nets are. The own
# tree's long nets are routed wide on the upper metals: run F5's extraction
# gave its trunk nets 0.55 to 0.71 ohm and 0.09 to 0.14 fF a micron. With
# the kit's figure one 630 um trunk stage read 0.92 ns at slow, and the top's
# clk_core registers 4.62 ns against 3.56 ns with the extracted figures,
# while clk_reg, whose tree has no long nets, moved by 0.06 ns. The leaf
# trees are built with the kit's figure, and the balance and the repair that
# follow use the extracted ones, so that the balance holds once routed. The
# leaf nets then read a little fast, alike on every branch.
set_wire_rc -clock -resistance 0.6e-3 -capacitance 1.1e-4

# mean of the early and late rising arrival, in ns
proc arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock_top: no clock arrival at [$pin name] in $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# sinks below a net, through the tree builder's buffers
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::tree_buffers} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# balanced points and their sinks
set points {}
foreach driver $partition_drivers {
  set sinks [lmap iterm [[[$driver findITerm X] getNet] getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }]
  lappend points [dict create pin [$driver findITerm A] kind partition sinks $sinks]
}
foreach tap $core_taps {
  lappend points [dict create pin [[[$tap getFirstOutput] getInst] findITerm A] kind register sinks [sinks_below $tap]]
}
foreach entry $gate_taps {
  lassign $entry tap gate
  lappend points [dict create pin [[[$tap getFirstOutput] getInst] findITerm A] kind register sinks [sinks_below $tap] gate $gate]
}
foreach entry $latch_taps {
  lassign $entry tap gate
  lappend points [dict create pin [[[$tap getFirstOutput] getInst] findITerm A] kind register sinks [sinks_below $tap] gate $gate lead $clock_latch_lead]
}
foreach entry $memory_gates {
  lassign $entry root memories
  lappend points [dict create pin $root kind memory sinks $memories]
}
lappend points [dict create pin [[[$register_tap getFirstOutput] getInst] findITerm A] kind clk_reg sinks [sinks_below $register_tap]]

# {corner {{mean min max} of each point}}
proc measure {corners} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found [dict create]
  foreach corner $corners {
    set means {}
    foreach point $::points {
      set times [lmap iterm [dict get $point sinks] {arrival $iterm $corner}]
      set offset [expr {[dict get $point kind] eq "partition" ? [dict get $::inner $corner] : 0.0}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $offset}]
      lappend means [list $mean [expr {[tcl::mathfunc::min {*}$times] + $offset}] [expr {[tcl::mathfunc::max {*}$times] + $offset}]]
    }
    dict set found $corner $means
  }
  return $found
}

proc delay_ahead {iterm cell count} {
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    set name clock_delay[llength $::delay_cells]
    $iterm disconnect
    set output [clock_buffer $name [free_point {*}[centre_of $iterm]] $net $cell]
    $iterm connect $output
    lappend ::delay_cells [$output getFirstOutput]
  }
}

proc cell_delay {cell corner} {
  set delays {}
  foreach output $::delay_cells {
    set inst [$output getInst]
    if {[[$inst getMaster] getName] eq $cell} {
      lappend delays [expr {[arrival $output $corner] - [arrival [$inst findITerm A] $corner]}]
    }
  }
  if {![llength $delays]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Every point is delayed towards the latest one at both corners. Delay cells
# scale between the corners more than wires do, so each point takes the
# delay that splits its remaining error evenly between the corners. Steps
# are coarse and then fine, each measured in place before the next round.
set_propagated_clock [all_clocks]
set delay_cells {}
set corners [dict keys $repair_corners]
set natural [measure $corners]
set target [dict create]
foreach corner $corners {
  set latest -1e9
  foreach point $points result [dict get $natural $corner] {
    set mean [lindex $result 0]
    if {[dict exists $point lead]} {
      set latest [expr {max($latest, $mean + [dict get $point lead $corner])}]
      continue
    }
    switch [dict get $point kind] {
      memory { set latest [expr {max($latest, $mean + [dict get $clock_memory_lead $corner])}] }
      clk_reg {}
      default { set latest [expr {max($latest, $mean)}] }
    }
  }
  dict set target $corner $latest
}

# the delay still wanted at a point, in ns at each corner
proc gaps {point index results} {
  set gaps {}
  foreach corner $::corners {
    set means [lmap result [dict get $results $corner] {lindex $result 0}]
    set wanted [dict get $::target $corner]
    if {[dict get $point kind] eq "memory"} {
      set wanted [expr {$wanted - [dict get $::clock_memory_lead $corner]}]
    } elseif {[dict exists $point lead]} {
      set wanted [expr {$wanted - [dict get $point lead $corner]}]
    }

    # clk_reg goes to the mean of the top's clk_core registers, to which scan
    # mode budgets the ports of both clocks
    if {[dict get $point kind] eq "clk_reg"} {
      set sum 0.0
      set count 0
      foreach other $::points mean $means {
        if {[dict get $other kind] eq "register" && ![dict exists $other lead]} {
          set sinks [llength [dict get $other sinks]]
          set sum [expr {$sum + $mean * $sinks}]
          incr count $sinks
        }
      }
      set wanted [expr {$sum / $count}]
    }
    lappend gaps [expr {$wanted - [lindex $means $index]}]
  }
  return $gaps
}

set added [dict create]
foreach {stage size} {memory coarse memory fine memory fine register coarse register coarse register fine register fine
    clk_reg coarse clk_reg fine clk_reg fine} {
  set results [measure $corners]
  set cell [lindex $clock_delay_cells [expr {$size eq "coarse" ? 0 : 1}]]
  set steps [lmap corner $corners {cell_delay $cell $corner}]
  if {[lindex $steps 0] eq ""} {
    set steps [dict get $clock_delay_guess $cell]
  }
  lassign $steps slow_step fast_step
  set ratio [expr {$slow_step / $fast_step}]
  set index 0
  foreach point $points {
    set kind [dict get $point kind]
    if {$stage eq [expr {$kind eq "partition" ? "register" : $kind}]} {
      lassign [gaps $point $index $results] slow_gap fast_gap
      set delay [expr {($slow_gap + $fast_gap) / (1.0 + 1.0 / $ratio)}]
      if {$size eq "fine"} {
        set count [expr {int(round($delay / $slow_step))}]
      } else {
        set count [expr {int(floor($delay / $slow_step))}]
      }
      if {$count > 0} {
        delay_ahead [dict get $point pin] $cell $count
        dict incr added [dict get $point pin] $count
      }
    }
    incr index
  }
}

# report of every point at each corner
set finals [measure $corners]
set report [open $out/6_cts_clock.rpt w]
puts $report "target [join [lmap corner $corners {format "%.3f ns at %s" [dict get $target $corner] $corner}] {, }]"
puts $report "memory lead [join [lmap corner $corners {format "%.3f ns at %s" [dict get $clock_memory_lead $corner] $corner}] {, }]"
puts $report "write latch lead [join [lmap corner $corners {format "%.3f ns at %s" [dict get $clock_latch_lead $corner] $corner}] {, }]"
puts $report "partition insertion from the view [join [lmap corner $corners {format "%.3f ns at %s" [dict get $inner $corner] $corner}] {, }]"
puts $report [format "\n%-9s %-40s %5s %15s %6s %23s %23s" kind point sinks "slow/fast before" delays \
  "slow mean/min/max" "fast mean/min/max"]
set index 0
foreach point $points {
  set pin [dict get $point pin]
  set delays [expr {[dict exists $added $pin] ? [dict get $added $pin] : 0}]
  set before [join [lmap corner $corners {format %.3f [lindex [dict get $natural $corner] $index 0]}] /]
  set after [lmap corner $corners {format "%.3f %.3f %.3f" {*}[lindex [dict get $finals $corner] $index]}]
  puts $report [format "%-9s %-40s %5d %15s %6d %23s %23s" [dict get $point kind] [[$pin getInst] getName] \
    [llength [dict get $point sinks]] $before $delays {*}$after]
  incr index
}
close $report
foreach corner $corners {
  set summary [dict create]
  foreach point $points result [dict get $finals $corner] {
    dict lappend summary [dict get $point kind] $result
  }
  dict for {kind results} $summary {
    puts [format "clock_top: %s %-9s %2d points, mean %.3f to %.3f ns, sinks %.3f to %.3f ns" $corner $kind [llength $results] \
      [tcl::mathfunc::min {*}[lmap r $results {lindex $r 0}]] [tcl::mathfunc::max {*}[lmap r $results {lindex $r 0}]] \
      [tcl::mathfunc::min {*}[lmap r $results {lindex $r 1}]] [tcl::mathfunc::max {*}[lmap r $results {lindex $r 2}]]]
  }
}
puts "clock_top: target [join [lmap corner $corners {format "%.3f ns at %s" [dict get $target $corner] $corner}] {, }], [llength $delay_cells] delay cells"

# global_connect skips cells marked do-not-touch, so the tree's cells are
# tied to the supply first (run F5 left them unconnected).
global_connect
foreach inst $made_insts {
  $inst setDoNotTouch 1
}
