set failures 0
set listed 0

# A miss listed in signoff/pending under floorplan.LEVEL.ITEM is printed as
# OPEN and does not fail the check; a listed item that is met fails, so that
# its row is taken out.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^floorplan\.(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

proc result {ok name detail} {
  global failures listed pending level
  set key [expr {[info exists level] ? "$level.$name" : $name}]
  if {[lsearch -exact $pending $key] >= 0} {
    if {$ok} {
      puts "FAIL $name: $detail, but signoff/pending lists floorplan.$key as a miss"
      incr failures
    } else {
      puts "OPEN $name: $detail (listed in signoff/pending as floorplan.$key)"
      incr listed
    }
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

foreach name {LEVEL OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set settings flow/$level.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set quad_dir [expr {[info exists ::env(QUAD_DIR)] ? $::env(QUAD_DIR) : "build/tic_quad"}]
set inputs [list $settings $out/$stage.odb]
if {$level eq "tic_top"} {
  lappend inputs $quad_dir/tic_quad.lef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
source $settings

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$level eq "tic_top"} {
  read_lef $platform/lef/$sram.lef
  read_lef $quad_dir/tic_quad.lef
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc grow {box margin} {
  set d [expr {round($margin * $::dbu)}]
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $d}] [expr {$y1 - $d}] [expr {$x2 + $d}] [expr {$y2 + $d}]]
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set quads {}
set memories {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tic_quad"} {
    lappend quads [list [lindex [box_list [$inst getBBox]] 0] $inst]
  } elseif {$master eq $sram} {
    lappend memories $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set quads [lmap pair [lsort -integer -index 0 $quads] {lindex $pair 1}]

# utilization when placement starts: repair buffers are left out
set cell_area 0.0
foreach inst $cells {
  if {[regexp {^(fanout|max_cap|max_length|wire|split|load_slew|rebuffer)\d+} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $core cx1 cy1 cx2 cy2
set free_area [expr {[um [expr {$cx2 - $cx1}]] * [um [expr {$cy2 - $cy1}]]}]
foreach inst $memories {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set channels {}
for {set q 1} {$q < [llength $quads]} {incr q} {
  lassign [box_list [[lindex $quads [expr {$q - 1}]] getBBox]] wx1 wy1 wx2 wy2
  lassign [box_list [[lindex $quads $q] getBBox]] ex1 ey1 ex2 ey2
  lappend channels [list $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
}
foreach inst $quads {
  set master [$inst getMaster]
  set free_area [expr {$free_area - [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set free_area [expr {$free_area - [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}
set percent [expr {100.0 * $cell_area / $free_area}]
set target [expr {100.0 * $utilization}]
result [expr {abs($percent - $target) <= 2.0}] utilization [format "%.1f%% against %.0f%%, cells and memories %.0f um2 in %.0f um2" $percent $target $cell_area $free_area]

# channels between partitions
if {$level eq "tic_top"} {
  result [expr {[llength $quads] == 4}] partitions "[llength $quads] tic_quad placed"
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set width [um [expr {$x2 - $x1}]]
    set inside {}
    foreach inst $cells {
      if {[overlaps [box_list [$inst getBBox]] $channel]} {
        lappend inside [$inst getName]
      }
    }
    result [expr {$width > 0 && $width <= 25.0 && [llength $inside] == 0}] channel_$index \
      [format "%.2f um wide, %d cells inside %s" $width [llength $inside] [lrange $inside 0 2]]
    incr index
  }

  # keep-outs around macros
  foreach {kind list halo} [list partition $quads $quad_halo memory $memories $sram_halo] {
    set intruders 0
    foreach inst $list {
      set zone [grow [box_list [$inst getBBox]] [expr {$halo - 0.01}]]
      foreach cell $cells {
        if {[overlaps [box_list [$cell getBBox]] $zone]} {
          incr intruders
        }
      }
    }
    result [expr {$intruders == 0}] keep_out_$kind [format "%d cells within %.1f um of a %s" $intruders $halo $kind]
  }

  # memory pins face free core area, not a macro or the die edge
  foreach inst $memories {
    set box [box_list [$inst getBBox]]
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
    }
    lassign $box x1 y1 x2 y2
    set average [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
    set depth [expr {round(20.0 * $dbu)}]
    if {$average < ($y1 + $y2) / 2} {
      set side south
      set front [list $x1 [expr {$y1 - $depth}] $x2 $y1]
    } else {
      set side north
      set front [list $x1 $y2 $x2 [expr {$y2 + $depth}]]
    }
    set blocked [expr {[lindex $front 1] < $cy1 || [lindex $front 3] > $cy2}]
    foreach other [concat $quads $memories] {
      if {$other ne $inst && [overlaps [box_list [$other getBBox]] $front]} {
        set blocked 1
      }
    }
    result [expr {!$blocked}] memory_pins \
      "[$inst getName] [$inst getOrient], pins on its $side side facing [expr {$blocked ? "a macro or the edge" : "free core area"}]"
  }
}

# pin sides by interface
proc edge_of {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= $die_y1} {return south}
  if {[$box yMax] >= $die_y2} {return north}
  if {[$box xMin] <= $die_x1} {return west}
  if {[$box xMax] >= $die_x2} {return east}
  return inside
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$level eq "tic_quad"} {
  set sides {
    {adc_data* fwd_clk adc_frame} south {}
    {clk_core core_rst_n adc_rst_n raw_data* cfg_* eb_* test_mode scan_en scan_in* scan_out*} north {}
    {out_data* out_valid} north east_half
    {xw_*} north west_quarter
    {xe_*} north east_quarter
  }
} else {
  set sides {
    {fwd_clk* adc*_frame adc*_data* clk_core} south {}
    {dsp_*} south east_quarter
    {clk_reg reg_* rst_* test_mode scan_en scan_in* scan_out*} west {}
  }
}
set width [expr {$die_x2 - $die_x1}]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] pins_placed "$unplaced signal ports without a pin"
foreach {patterns edge region} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [llength [$bterm getBPins]] == 0} {
      continue
    }
    incr count
    set x [pin_x $bterm]
    set ok [expr {[edge_of $bterm] eq $edge}]
    if {$region eq "east_half" && $x < $width / 2} {set ok 0}
    if {$region eq "east_quarter" && $x < 3 * $width / 4} {set ok 0}
    if {$region eq "west_quarter" && $x > $width / 4} {set ok 0}
    if {!$ok} {
      lappend wrong $name
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins_$edge[expr {$region eq {} ? {} : "_$region"}]" \
    "$count ports of $patterns, misplaced [llength $wrong] [lrange $wrong 0 3]"
}
if {$level eq "tic_top"} {
  # each quad's converter pins lie under that partition
  set wrong {}
  for {set q 0} {$q < [llength $quads]} {incr q} {
    lassign [box_list [[lindex $quads $q] getBBox]] x1 y1 x2 y2
    foreach bterm [$block getBTerms] {
      if {[regexp "^(fwd_clk$q|adc${q}_.*)\$" [$bterm getName]] && ([pin_x $bterm] < $x1 || [pin_x $bterm] > $x2)} {
        lappend wrong [$bterm getName]
      }
    }
  }
  result [expr {[llength $wrong] == 0}] pins_under_partitions "misplaced [llength $wrong] [lrange $wrong 0 3]"
}

# scan chains, traced from each scan_in port through buffers to a scan_out port
proc scan_next {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {$master eq "tic_quad" && [string match scan_in* $pin]} {
        lappend found [list partition $inst $pin]
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}
set chained {}
set own 0
set partition_chains 0
set broken {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]}}]] {
  set net [[$block findBTerm $bterm] getNet]
  set flops 0
  set latches 0
  set end ""
  set through ""
  set last ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set end "a fork or dead end after $flops flops"
      break
    }
    lassign [lindex $next 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "partition"} {
      set through [$object getName]
      set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
    } else {
      if {$kind eq "flop"} {
        incr flops
        dict incr chained [$object getName]
        set last [$object getName]
      } else {
        incr latches
      }
      set net [[$object findITerm Q] getNet]
    }
  }
  if {![string match scan_out* $end]} {
    lappend broken "$bterm ends in [expr {$end eq {} ? {an open net} : $end}]"
    continue
  }
  if {$through ne ""} {
    incr partition_chains
    puts "     chain $bterm to $end through $through"
  } else {
    incr own
    puts "     chain $bterm to $end, $flops flops, $latches lockup latches, last $last"
    if {[string match *stage1* $last]} {
      lappend broken "$bterm ends on the synchronizer stage $last"
    }
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set twice [llength [lmap {name count} $chained {expr {$count > 1 ? $name : [continue]}}]]
result [expr {[llength $broken] == 0}] scan_connected "[llength $broken] open chains [lrange $broken 0 1]"
result [expr {$own == $scan_chains}] scan_chains "$own own chains against $scan_chains"
if {$level eq "tic_top"} {
  result [expr {$partition_chains == 16}] scan_partition_chains "$partition_chains chains through the partitions against 16"
}
result [expr {[dict size $chained] == $scan_flops && $twice == 0}] scan_flops \
  "[dict size $chained] of $scan_flops scan flops on a chain, $twice on more than one"

# routing layers
set tech [ord::get_db_tech]
set allowed [[$tech findLayer $max_layer] getRoutingLevel]
set limit [dict get {tic_quad Metal4 tic_top Metal5} $level]
result [expr {$max_layer eq $limit}] max_layer "flow setting $max_layer, limit $limit"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $allowed} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        set top_supply [dict get {tic_quad Metal4 tic_top TopMetal1} $level]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel]} {
          lappend high "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
result [expr {[llength $high] == 0}] layers "[llength $high] shapes above the level's layers [lrange $high 0 2]"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
if {$listed > 0} {
  puts "check_floorplan: all checks passed but $listed listed misses"
} else {
  puts "check_floorplan: all checks passed"
}
