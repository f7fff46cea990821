# The top's last violations, fixed on the scan ECO's routed database in func:
# memory-bus repeaters that repair left in another pair's gap, slew and
# capacitance on nets that detour round the memory column, and setup on the
# transform's long carry chains, and by useful skew where sizing is not
# enough. Sizing keeps every wire as routed, so the extracted parasitics stay
# valid while the stage times its own changes.
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/extract.tcl
set stage 8_eco_fix
set input 8_eco
if {$level ne "tic_top"} {
  error "$stage: the fix stage is the top's"
}
read_stage_corners $input
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

rename_port_nets
extract_in_session $input
report_stage_timing ${stage}_before

set origin [route_grid_origin]

# A pair's gap lies between the pin edges of its two memories.
set column {}
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  if {![regexp $memory_pattern [$inst getName] -> bank pair]} {
    error "$stage: memory [$inst getName] does not match $memory_pattern"
  }
  set box [$inst getBBox]
  # memory a of a pair stands above its gap, pins down; memory b below it
  dict set gaps $pair [expr {$bank eq "a" ? "top" : "bottom"}] [expr {$bank eq "a" ? [$box yMin] : [$box yMax]}]
  lappend column [$box xMin] [$box xMax]
}
set column_low [tcl::mathfunc::min {*}$column]
set column_high [tcl::mathfunc::max {*}$column]
proc pair_of {inst} {
  global sram memory_pattern
  if {[[$inst getMaster] getName] eq $sram && [regexp $memory_pattern [$inst getName] -> bank pair]} {
    return $pair
  }
  return ""
}

# A buffer in the column whose loads are all pins of one pair's memories
# (antenna diodes aside) belongs in that pair's gap, at its loads' mean x.
proc move_memory_repeaters {} {
  global block dbu gaps column_low column_high stage
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pairs {}
    set xs {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend pairs [pair_of [$iterm getInst]]
      lappend xs [[$iterm getBBox] xMin]
    }
    set pairs [lsort -unique $pairs]
    if {[llength $pairs] != 1 || [lindex $pairs 0] eq ""} {
      continue
    }
    set pair [lindex $pairs 0]
    lassign [$inst getLocation] x y
    set low [dict get $gaps $pair bottom]
    set high [dict get $gaps $pair top]
    if {$x < $column_low || $x > $column_high || ($y >= $low && $y <= $high)} {
      continue
    }
    set mean [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    puts "$stage: [$inst getName] from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) into the gap of pair $pair"
    $inst setLocation $mean [expr {($low + $high) / 2}]
    lappend moved [$inst getName]
  }
  return $moved
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the next larger drive of a cell's function, or nothing
set no_use $repair_dont_use
if {[info exists level_dont_use]} {
  lappend no_use {*}$level_dont_use
}
proc next_drive {cell} {
  global no_use
  if {![regexp {^(.*)_(\d+)$} $cell -> base drive]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells ${base}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> size] && $size > $drive && $name ni $no_use
        && ($best eq "" || $size < [lindex $best 0])} {
      set best [list $size $name]
    }
  }
  return [lindex $best 1]
}

proc size_up {cell why} {
  global stage
  set master [get_property $cell ref_name]
  set bigger [next_drive $master]
  if {$bigger eq ""} {
    return 0
  }
  puts "$stage: $why: [get_full_name $cell] from $master to $bigger"
  replace_cell $cell $bigger
  return 1
}

# registers, latches and clock cells: a pin that a clock reaches
proc clocked {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

# Timing repair reported these paths met, but it times the nets that it
# changes with no wire at all (EST-0027), so single-drive gates on each
# failing path are sized up one step instead.
proc size_setup_paths {margin} {
  for {set pass 1} {$pass <= 5} {incr pass} {
    set sized {}
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      return
    }
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $sized $name] || [clocked $cell]} {
          continue
        }
        if {![regexp {_1$} [get_property $cell ref_name]]} {
          continue
        }
        if {[size_up $cell "setup pass $pass"]} {
          dict set sized $name 1
        }
      }
    }
    if {[dict size $sized] == 0} {
      return
    }
  }
}

# A register that sizing leaves short of setup, and that has room on the
# paths it launches and on the hold paths into it, takes its clock later
# through buffers ahead of its clock pin. The buffer's delay is a guess at
# slow, about half of it at fast; the stage times the result again.
set skew_buffer sg13g2_buf_2
set skew_step 0.10
proc skew_setup_ends {margin} {
  global stage skew_buffer skew_step round
  # path objects do not survive a netlist change, so the ends are read first
  set short {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend short [list [get_full_name [get_cells -of_objects [get_property $end endpoint]]] [get_property $end slack]]
  }
  set index 0
  set done {}
  foreach entry $short {
    lassign $entry name slack
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set cell [get_cells [escaped $name]]
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      puts "$stage: skew: $name is no flop, left"
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    set buffers [expr {int(ceil(($margin - $slack) / $skew_step))}]
    set delay [expr {$buffers * $skew_step}]
    set launched [find_timing_paths -from $clock_pin -path_delay max]
    set out_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e9}]
    set held [find_timing_paths -to $cell -path_delay min]
    set hold_slack [expr {[llength $held] ? [get_property [lindex $held 0] slack] : 1e9}]
    if {$buffers > 3 || $out_slack < $delay + 0.3 || $hold_slack < $delay / 2 + 0.05} {
      puts [format "%s: skew: %s left at %.3f ns, %d buffers wanted, %.3f ns launched, %.3f ns hold" \
        $stage $name $slack $buffers $out_slack $hold_slack]
      continue
    }
    for {set count 0} {$count < $buffers} {incr count} {
      set net [get_nets -of_objects $clock_pin]
      insert_buffer -buffer_cell $skew_buffer -net $net -load_pins $clock_pin \
        -buffer_name clock_skew${round}_${index}_$count -net_name clock_skew${round}_${index}_${count}_net
    }
    puts [format "%s: skew: %s at %.3f ns, %d buffers ahead of its clock pin (%.3f ns launched, %.3f ns hold)" \
      $stage $name $slack $buffers $out_slack $hold_slack]
    incr index
  }
}

# A delay cell of the top's own tree drives one short net, to the next cell
# of its chain or to its tap. Where the global router could not cross a
# crowded gcell it sent that net round a detour, which the tree stage's
# balance, timed before routing, cannot see: in run F14 one buf_2 drove
# 0.06 pF of wire round a 260 um loop to a tap 24 um away, and the 26
# registers below that tap arrived 0.25 ns after the tap's siblings. A delay
# cell whose output wire, extracted at slow, holds more than four times the
# capacitance of a straight wire across its pins (and over 0.02 pF) is taken
# out of its chain: the cell ahead of it drives its load directly, over a
# new wire that is routed with the stage's other changes. The point then
# arrives one step (about 0.11 ns at slow) earlier than the tree stage set
# it, in place of the detour's delay late.
set detour_factor 4.0
set detour_floor 0.02
set straight_wire_cap 0.2e-3
proc bypass_detoured_delays {} {
  global block dbu stage detour_factor detour_floor straight_wire_cap
  set scene [sta::find_scene slow]
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![string match clock_delay* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst getFirstOutput]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      error "$stage: delay cell [$inst getName] is not connected"
    }
    set net [$output getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "$stage: no timing net for [$net getName]"
    }
    set wire [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
    set limit [expr {max($detour_floor, $detour_factor * $straight_wire_cap * $span)}]
    if {$wire <= $limit} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    set feed [$input getNet]
    puts [format "%s: detour: %s (%s) drives %.4f pF of wire over pins %.1f um apart (limit %.4f pF), taken out of its chain; %s drives %s" \
      $stage [$inst getName] [[$inst getMaster] getName] $wire $span $limit [$feed getName] \
      [join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]]
    $inst setDoNotTouch 0
    set held {}
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend held $load
      }
      $iterm disconnect
      $iterm connect $feed
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach load $held {
      $load setDoNotTouch 1
    }
    incr bypassed
  }
  puts "$stage: detour: $bypassed delay cells taken out of their chains"
}

# driver of each slew or capacitance violator, one step up
proc size_electrical {} {
  global out stage round
  for {set pass 1} {$pass <= 3} {incr pass} {
    set report $out/${stage}_round${round}_electrical$pass.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers {}
    set loads {}
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      # brackets in a cell's name are escaped, a bus pin's index is not
      set split [string last / $name]
      set pin [get_pins [escaped [string range $name 0 [expr {$split - 1}]]][string range $name $split end]]
      if {[llength $pin] != 1} {
        error "$stage: violator $name is not one pin"
      }
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach d $driver {
        set name [get_full_name [get_cells -of_objects $d]]
        dict set drivers $name 1
        if {[get_property $pin direction] eq "input"} {
          dict lappend loads $name $pin
        }
      }
    }
    close $file
    if {[dict size $drivers] == 0} {
      return
    }
    foreach name [dict keys $drivers] {
      if {[size_up [get_cells [escaped $name]] "electrical pass $pass"]} {
        continue
      }
      puts "$stage: $name has no larger drive"
      if {[dict exists $loads $name]} {
        foreach pin [dict get $loads $name] {
          buffer_memory_pin $pin "electrical pass $pass"
        }
      }
    }
  }
}

# A memory pin that its driver cannot reach with a sharp edge gets a buffer
# of its own beside it, which takes the pin off the long wire.
# A gate on a failing setup path that still has drive 1 once sizing is done
# (the kit's xor2 and xnor2 come in one size only) and drives a long wire
# takes a buffer beside its output, which drives the wire and the loads in
# its place. In run F18 the top's worst path ended in an sg13g2_xor2_1 that
# drove 0.176 pF of wire over 490 um to its one load, at 2.25 ns of slew and
# 1.79 ns of delay at slow. The new nets have no parasitics until the round
# is routed and extracted, so the round's own timing shows the gain.
set long_wire_cap 0.05
set long_wire_buffer sg13g2_buf_4
proc buffer_long_wires {margin} {
  global stage block dbu long_wire_cap long_wire_buffer round
  set scene [sta::find_scene slow]
  set drivers {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[clocked $cell] || ![regexp {_1$} [get_property $cell ref_name]]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
      if {$wire > $long_wire_cap} {
        dict set drivers [get_full_name $pin] [list $pin [get_full_name $cell] [get_property $pin lib_pin_name] \
          $wire [get_property $end slack]]
      }
    }
  }
  set index 0
  foreach name [dict keys $drivers] {
    lassign [dict get $drivers $name] pin cell_name pin_name wire slack
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set box [[[$block findInst $cell_name] findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $long_wire_buffer -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name long_wire${round}_$index -net_name long_wire${round}_${index}_net
    puts [format "%s: long wire: %s drives %.4f pF of wire on a path at %.3f ns, a buffer at (%.2f, %.2f) drives its %d loads" \
      $stage $name $wire $slack $x $y [llength $loads]]
    incr index
  }
  puts "$stage: long wire: $index buffers"
}

proc buffer_memory_pin {pin why} {
  global stage block sram dbu
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $sram} {
    return
  }
  set inst [$block findInst [get_full_name $cell]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name memory_pin_buffer
  puts "$stage: $why: [get_full_name $pin] takes a buffer of its own"
}

# A net at a router violation whose pins stay keeps its old guides. In run
# F17 two such nets ran on Metal5 over the top of a memory, between the
# memory grid's straps, and shorted those straps in both rounds of the stage
# on the same guides; in a trial session the incremental global route gave
# them no new guides after their pins were reconnected or their driver
# resized (0 nets to reroute), and in run F18 the functional and scan ECOs
# left such nets at the same Metal5 shorts. In each round of this stage such
# a net takes new guides: a shortest path over the global-routing grid that
# keeps out of every gcell that a memory or a partition touches, save those
# of its own pins, on Metal2 to Metal4 (Metal1 too at the pins). The path
# joins the pins one at a time, each to the nearest point of the tree built
# so far; where none is found the net keeps its old guides.
proc maze_guides {name} {
  global block gcell_size stage origin
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($gcell_size * $dbu)}]
  lassign $origin x0 y0
  set die [$block getDieArea]
  set cols [expr {([$die xMax] - $x0 + $step - 1) / $step}]
  set rows [expr {([$die yMax] - $y0 + $step - 1) / $step}]
  set low_row [expr {$y0 > 0 ? -1 : 0}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set c [expr {([$box xMin] - $x0) / $step}]} {$c * $step + $x0 < [$box xMax]} {incr c} {
      for {set r [expr {int(floor(([$box yMin] - $y0) / double($step)))}]} {$r * $step + $y0 < [$box yMax]} {incr r} {
        dict set blocked $c,$r 1
      }
    }
  }
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set c [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $step}]
    set r [expr {int(floor((([$box yMin] + [$box yMax]) / 2 - $y0) / double($step)))}]
    lappend pins [list $c $r]
  }
  set pins [lsort -unique $pins]
  # A memory's or a partition's own pin lies on its edge, inside its outline,
  # so the gcell of such a pin is open to this net as an end of its path; in
  # run F18 net6782 joined three memories' A_ADDR[5] pins.
  foreach pin $pins {
    dict unset blocked [join $pin ,]
  }
  # the tree, as a set of gcells
  set tree [dict create [join [lindex $pins 0] ,] 1]
  set path_cells [list [lindex $pins 0]]
  foreach target [lrange $pins 1 end] {
    if {[dict exists $tree [join $target ,]]} {
      continue
    }
    # breadth-first search from the target to the tree
    set parent [dict create [join $target ,] ""]
    set front [list $target]
    set found ""
    while {[llength $front] && $found eq ""} {
      set next {}
      foreach cell $front {
        lassign $cell c r
        foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
          set nc [expr {$c + $dc}]
          set nr [expr {$r + $dr}]
          set key $nc,$nr
          if {$nc < 0 || $nc >= $cols || $nr < $low_row || $nr >= $rows || [dict exists $parent $key] || [dict exists $blocked $key]} {
            continue
          }
          dict set parent $key $c,$r
          if {[dict exists $tree $key]} {
            set found $key
            break
          }
          lappend next [list $nc $nr]
        }
        if {$found ne ""} {
          break
        }
      }
      set front $next
    }
    if {$found eq ""} {
      puts "$stage: no path for $name round the macros, its old guides stay"
      return
    }
    for {set key $found} {$key ne ""} {set key [dict get $parent $key]} {
      dict set tree $key 1
      lappend path_cells [split $key ,]
    }
  }
  $net clearGuides
  set tech [ord::get_db_tech]
  set count 0
  foreach key [dict keys $tree] {
    lassign [split $key ,] c r
    set box [odb::new_Rect [expr {$x0 + $c * $step}] [expr {max([$die yMin], $y0 + $r * $step)}] \
      [expr {min([$die xMax], $x0 + ($c + 1) * $step)}] [expr {min([$die yMax], $y0 + ($r + 1) * $step)}]]
    set layers {Metal2 Metal3 Metal4}
    if {[list $c $r] in $pins} {
      lappend layers Metal1
    }
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      odb::dbGuide_create $net $tech_layer $tech_layer $box 0
      incr count
    }
  }
  puts "$stage: $name takes [dict size $tree] gcells of new guides round the macros"
}

# A register's clock pin whose slew at slow exceeds clock_slew_limit sits on
# a leaf of the tree whose wire runs round the memory column: in run F17 the
# tree stage hung six read registers in one pair's gap on a leaf buffer in
# the next pair's gap, whose wire reached them round a memory at 0.29 ns of
# slew at slow (0.24 ns at typical, against sign-off's 0.15 ns) and made
# them the block's latest clock sinks. Such a leaf buffer is moved to the
# mean place of its registers and fed from the tree net nearest to them
# that carries the same clock (the same root net above the tree's buffers),
# drives only buffers and is timed within clock_feed_window of the leaf's
# former feed at slow, beside that net's own leaves.
set clock_slew_limit 0.175
set clock_feed_window 0.1
proc output_arrival {iterm} {
  set pin [get_pins [escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
proc clock_root {net} {
  # up through the tree's buffers and delay cells to the first net that
  # neither drives (a clock gate's output, or the clock's own net)
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no root above [$net getName]"
}
proc move_slow_clock_leaves {} {
  global block dbu stage clock_slew_limit clock_feed_window
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set leaves [[$iterm getNet] getName] 1
      puts [format "%s: clock slew: %s at %.3f ns" $stage [get_full_name $pin] $slew]
    }
  }
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set leaf [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      error "$stage: clock net $name is not driven by a buffer"
    }
    set root [clock_root $net]
    set feed_arrival [output_arrival [[[$leaf findITerm A] getNet] getFirstOutput]]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $leaf} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # the nearest net of the same clock that drives only buffers, under the
    # fanout limit of eight
    set best ""
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] || $inst eq $leaf} {
        continue
      }
      set candidate [[$inst getFirstOutput] getNet]
      set loads [lsearch -all -inline -not [$candidate getITerms] [$inst getFirstOutput]]
      if {[llength $loads] >= 8 || [llength $loads] == 0} {
        continue
      }
      set buffers_only 1
      foreach iterm $loads {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
      if {!$buffers_only || [clock_root $candidate] ne $root
          || abs([output_arrival [$inst getFirstOutput]] - $feed_arrival) > $clock_feed_window} {
        continue
      }
      lassign [$inst getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate]
      }
    }
    if {$best eq ""} {
      error "$stage: no tree net of the same clock for the leaf [$leaf getName]"
    }
    set feed [lindex $best 1]
    set input [$leaf findITerm A]
    set old [$input getNet]
    puts [format "%s: clock slew: leaf %s from (%.2f, %.2f) to (%.2f, %.2f), fed from %s (%.3f ns at slow) in place of %s (%.3f ns)" \
      $stage [$leaf getName] {*}[lmap v [$leaf getLocation] {expr {$v / double($dbu)}}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$feed getName] \
      [output_arrival [$feed getFirstOutput]] [$old getName] $feed_arrival]
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $input disconnect
    $input connect $feed
    $leaf setLocation $x $y
    $leaf setDoNotTouch $held
  }
  puts "$stage: clock slew: [dict size $leaves] leaf nets moved"
}

set violated [violated_nets $out/${input}_drc.rpt]
puts "$stage: [llength $violated] nets at the input's router violations: $violated"
set iterations [expr {[info exists route_iterations] ? $route_iterations : 64}]
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set net_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The kept clock rules' nets are routed afresh, since detailed routing
  # from a routed database breaks their wires (a trial without it had the
  # estimator's clock 0.77 ns early). These wires and those at router
  # violations come off first, because the incremental route counts every
  # wire in the database as used tracks.
  set marked {}
  foreach name $violated {
    dict set marked $name 1
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![$net isSpecial] && [$rule getName] in $clock_ndr_kept} {
      dict set marked [$net getName] 1
    }
  }
  foreach name [dict keys $marked] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -start_incremental -grid_origin $origin

  if {$round == 1} {
    bypass_detoured_delays
    move_slow_clock_leaves
  }
  set moved [move_memory_repeaters]
  puts "$stage: round $round: [llength $moved] memory-bus repeaters moved into their loads' gap"
  size_setup_paths $eco_setup_margin
  buffer_long_wires $eco_setup_margin
  skew_setup_ends $eco_setup_margin
  size_electrical
  repair_timing -hold -hold_margin 0.02

  # Only new, resized and moved cells are legalized, round the others locked.
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $name
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $moved {
    lassign [[$block findInst $name] getLocation] x y
    puts "$stage: $name legalized at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  global_connect

  global_route -end_incremental -grid_origin $origin -congestion_report_file $out/${stage}_congestion.rpt \
    -allow_congestion

  # Every net whose pins changed, moved or were resized loses its wires and
  # is routed again on its guides.
  set rerouted [dict size $marked]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $marked $name] && (![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net])} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  foreach name $violated {
    if {[dict get $net_before $name] eq [net_pins [$block findNet $name]]} {
      maze_guides $name
    }
  }
  puts "$stage: round $round: [llength $changed] cells added, resized or moved, $rerouted nets rerouted"

  detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter $iterations -verbose 1
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas {*}$antenna_options
    detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter $iterations -verbose 1
  }
  check_antennas -report_file $out/${stage}_antennas.rpt
  if {![design_is_routed]} {
    error "$stage: unrouted nets remain"
  }
  set violated [violated_nets $out/${stage}_drc.rpt]
  puts "$stage: [regexp -all {violation type} [read [open $out/${stage}_drc.rpt]]] router violations"

  write_stage $stage
  extract_in_session $stage
  report_stage_timing $stage

  set slack [lindex [exec head -1 $out/${stage}_timing.rpt] end]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$round == $rounds || ($slack >= 0 && $electrical == 0 && [llength $violated] == 0)} {
    break
  }
  puts "$stage: round $round ends at setup $slack ns with $electrical slew and capacitance misses"
  foreach kind {timing drc antennas} {
    file copy -force $out/${stage}_$kind.rpt $out/${stage}_round${round}_$kind.rpt
  }
}

# scan timing on the same parasitics, for the log
set script [open $out/${stage}_scan.tcl w]
puts $script "source $flow_dir/common.tcl"
puts $script "source $flow_dir/extract.tcl"
puts $script "read_stage_corners $stage"
puts $script "set ::clock_tree_built 1"
puts $script "read_constraints [string map {.func. .scan.} $::env(SDC)]"
puts $script "set_propagated_clock \[all_clocks\]"
puts $script "rename_port_nets"
puts $script "read_corner_spefs $out/$stage"
puts $script "report_stage_timing ${stage}_scan"
close $script
exec openroad -no_splash -exit $out/${stage}_scan.tcl > $out/${stage}_scan.log 2>@1
set file [open $out/${stage}_scan.log]
set text [read $file]
close $file
if {![regexp -line "^${stage}_scan: .*\$" $text summary]} {
  error "$stage: the scan timing session gave no summary ($out/${stage}_scan.log)"
}
puts $summary
