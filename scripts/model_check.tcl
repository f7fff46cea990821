set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set run "$mode $corner"

# A port may differ by 2% of the core period (0.145 ns), a figure that the
# plan of the block derives.
set tolerance 0.145

# port groups by port or bus name, and the ports compared in no group
set groups {}
foreach q {0 1 2 3} {
  dict set groups adc${q}_data adc${q}_data
  dict set groups adc${q}_frame adc${q}_frame
}
dict set groups dsp {dsp_data dsp_valid}
dict set groups reg {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
dict set groups scan {scan_in scan_out}
set uncompared {clk_core clk_reg fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3 rst_core_n rst_adc_n rst_reg_n test_mode scan_en}

# In shift the converter pins reach only D pins of scan flops, whose checks
# flat timing and the scan models both set aside, so these groups have no
# timed path in scan.
set untimed {}
if {$mode eq "scan"} {
  foreach q {0 1 2 3} {
    lappend untimed adc${q}_data adc${q}_frame
  }
}

proc fail {message} {
  global run
  catch {sta::redirect_string_end}
  puts "FAIL $run: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

# Worst figure in ns for each port, port transition, launching clock edge,
# capturing clock edge and side. An input gets the latest (max) or earliest
# (min) arrival offset from its launching edge that keeps zero slack, an
# output its arrival from the launching edge.
proc measure {ports} {
  set table {}
  foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 64]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set points [get_property $end points]
        set point [expr {$input ? [lindex $points 0] : [$end path]}]
        if {[get_full_name [get_property $point pin]] ne $name} {
          fail "a path of $name starts or ends at [get_full_name [get_property $point pin]]"
        }
        if {![regexp {^\S+ \S+ ([\^v])(?:min|max) (\S+) ([\^v]) } [$point tag] -> transition clock edge]} {
          fail "unread path tag [$point tag] at $name"
        }
        set target [$end target_clk_edge]
        if {$target eq "NULL" || $target eq ""} {
          fail "a $side path of $name has no capturing clock"
        }
        set launch [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set slack [$end slack]
        set offset [expr {[$point arrival] - $launch}]
        if {![string is double -strict $slack] || ![string is double -strict $offset]} {
          fail "unread slack $slack or arrival $offset at $name"
        }
        if {$input} {
          set figure [expr {($side eq "max" ? $offset + $slack : $offset - $slack) * 1e9}]
          set worse [expr {$side eq "max" ? "min" : "max"}]
        } else {
          set figure [expr {$offset * 1e9}]
          set worse $side
        }
        set key [list $name $transition $clock$edge [get_name [$target clock]][$target transition] $side]
        if {[dict exists $table $key]} {
          set figure [tcl::mathfunc::$worse [dict get $table $key] $figure]
        }
        dict set table $key $figure
      }
    }
  }
  return $table
}

# every port in one group or named as not compared
proc group_members {names} {
  global groups uncompared
  set members {}
  dict for {group buses} $groups {
    set matched [lmap name $names {
      if {[regsub {\[\d+\]$} $name ""] ni $buses} continue
      set name
    }]
    if {[llength $matched] == 0} {
      fail "port group $group matches nothing"
    }
    dict set members $group [lsort -dictionary $matched]
  }
  foreach name $names {
    set owners [llength [lmap group [dict keys $members] {
      if {$name ni [dict get $members $group]} continue
      set group
    }]]
    if {$owners + ($name in $uncompared) != 1} {
      fail "$name belongs to $owners port groups"
    }
  }
  return $members
}

proc compared_ports {} {
  set ports [lmap port [get_ports *] {
    if {[get_full_name $port] in {VDD VSS}} continue
    set port
  }]
  set members [group_members [lmap port $ports {get_full_name $port}]]
  set names [concat {*}[dict values $members]]
  return [lmap port $ports {
    if {[get_full_name $port] ni $names} continue
    set port
  }]
}

proc write_table {path ports table} {
  set file [open $path w]
  foreach port $ports {
    puts $file [list port [get_full_name $port] [get_property $port direction]]
  }
  dict for {key figure} $table {
    puts $file [list arc {*}$key [format %.6f $figure]]
  }
  close $file
}

if {$role eq "flat"} {
  # The flat hierarchy is loaded by the flat timing script itself, up to its
  # slack reports, with this check's thread count.
  set file [open [need scripts/flat_timing.tcl]]
  set text [read $file]
  close $file
  set cut [string first "\n# slack\n" $text]
  set threads "sta::set_thread_count 4\n"
  if {$cut < 0 || [string first $threads $text] < 0} {
    fail "scripts/flat_timing.tcl has no '# slack' section or thread setting to stop at"
  }
  set text [string map [list $threads "sta::set_thread_count 3\n"] [string range $text 0 $cut]]
  uplevel #0 $text
  if {$failures > 0} {
    fail "the flat hierarchy is not fully annotated"
  }
  set ports [get_ports *]
  write_table $out/flat.txt $ports [measure [compared_ports]]
  puts "NOTE $run: flat figures of [llength [compared_ports]] ports written to $out/flat.txt"
  exit 0
}

# The selftest damages one timing group of one pin in a copy of the model:
# 'remove PIN TYPE' drops it, 'shift PIN TYPE NS' adds NS to its delay or
# constraint tables.
proc damage {text order} {
  lassign $order action pin type amount
  set start [string first "pin(\"$pin\")" $text]
  set found [string first "timing_type : $type;" $text $start]
  set open [string last "timing() \{" $text $found]
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  if {$start < 0 || $found < 0 || $open < $start || ($next >= 0 && $next < $found)} {
    fail "no $type group on $pin to damage"
  }
  set depth 0
  for {set i [expr {$open + 8}]} {$i < [string length $text]} {incr i} {
    set character [string index $text $i]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set group [string range $text $open $i]
  if {$action eq "remove"} {
    set group ""
  } else {
    set shifted ""
    foreach line [split $group \n] {
      if {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail] && [info exists table] &&
          $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        set numbers [join [lmap number [split $numbers ,] {format %.5f [expr {$number + $amount}]}] ,]
        set line $head$numbers$tail
      }
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
      lappend shifted $line
    }
    set group [join $shifted \n]
  }
  return [string replace $text $open $i $group]
}

# model in a wrapper whose ports drive its pins straight
read_liberty [need $platform/lib/sg13g2_stdcell_$corner.lib]
set model [need $::env(MODEL)]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  set file [open $model]
  set text [damage [read $file] $::env(DAMAGE)]
  close $file
  set model $out/damaged.lib
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  puts "NOTE $run: model damaged by '$::env(DAMAGE)'"
}
read_liberty $model
set cells [get_lib_cells -quiet */tic_top]
if {[llength $cells] != 1} {
  fail "$model holds no single tic_top cell"
}

set names {}
set declarations {}
set connections {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus] && ![regexp {(\[\d+:\d+\])$} [$port bus_name] -> range]} {
    fail "unread bus [$port bus_name]"
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $out/model_top.v
set file [open $wrapper w]
puts $file "module model_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  tic_top u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_top

# The block's constraints are read as they stand. Exceptions and objects
# inside the block have no counterpart here and are left out.
set left_out 0
foreach command {get_pins get_cells set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command ::model_check_$command
}
proc get_pins {args} { return {} }
proc get_cells {args} { return {} }
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  proc $command {args} { incr ::left_out }
}
set clock_tree_built 1
if {[catch {source [need constraints/tic_top.$mode.sdc]} message]} {
  fail "constraints/tic_top.$mode.sdc: $message"
}
foreach command {get_pins get_cells set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command {}
  rename ::model_check_$command $command
}
set_propagated_clock [all_clocks]
puts "NOTE $run: $left_out exceptions inside the block left out with the model"

set ports [get_ports *]
set table [measure [compared_ports]]
write_table $out/model.txt $ports $table

# flat figures of the same session's mode and corner
set flat {}
set flat_ports {}
set file [open [need $::env(FLAT)]]
while {[gets $file line] >= 0} {
  if {[catch {lindex $line 0} kind]} {
    fail "unread line in $::env(FLAT): $line"
  }
  if {$kind eq "port" && [llength $line] == 3} {
    dict set flat_ports [lindex $line 1] [lindex $line 2]
  } elseif {$kind eq "arc" && [llength $line] == 7 && [string is double -strict [lindex $line 6]]} {
    dict set flat [lrange $line 1 5] [lindex $line 6]
  } else {
    fail "unread line in $::env(FLAT): $line"
  }
}
close $file

# The model carries the supply pins as plain inputs with no arcs, and the
# flat netlist has none.
set model_ports {}
foreach port $ports {
  if {[get_full_name $port] in {VDD VSS}} {
    continue
  }
  dict set model_ports [get_full_name $port] [get_property $port direction]
}
if {[lsort [dict keys $flat_ports]] ne [lsort [dict keys $model_ports]]} {
  fail "the model's ports differ from the block's"
}
dict for {name direction} $flat_ports {
  if {[dict get $model_ports $name] ne $direction} {
    fail "$name is $direction in the block and [dict get $model_ports $name] in the model"
  }
}

set members [group_members [dict keys $model_ports]]

# Each figure is compared as the optimism of the model over flat timing, so
# a positive difference means the model would pass a chip that flat timing
# fails.
set failed 0
dict for {group names} $members {
  set problems {}
  set worst {max {0.0 -} min {0.0 -}}
  set arcs 0
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $table]]] {
    lassign $key name transition launch capture side
    if {$name ni $names} {
      continue
    }
    incr arcs
    set what "$name [expr {$transition eq "^" ? "rise" : "fall"}] from $launch to $capture, [expr {$side eq "max" ? "setup" : "hold"}]"
    if {![dict exists $table $key]} {
      lappend problems "no model arc for $what"
      continue
    }
    if {![dict exists $flat $key]} {
      lappend problems "no flat path for $what"
      continue
    }
    set difference [expr {[dict get $table $key] - [dict get $flat $key]}]
    set input [expr {[dict get $model_ports $name] eq "input"}]
    if {($input && $side eq "min") || (!$input && $side eq "max")} {
      set difference [expr {-$difference}]
    }
    if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
      dict set worst $side [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s differs by %+.3f ns" $what $difference]
    }
  }
  if {$arcs == 0 && $group ni $untimed} {
    lappend problems "no timed path in flat timing or in the model"
  }
  lassign [dict get $worst max] setup setup_port
  lassign [dict get $worst min] hold hold_port
  set figures [format "setup %+.3f ns at %s, hold %+.3f ns at %s, %d arcs, tolerance %.3f ns" \
    $setup $setup_port $hold $hold_port $arcs $tolerance]
  if {$arcs == 0 && $group in $untimed} {
    set figures "no timed path in flat timing or in the model, as expected in shift"
  }
  if {[llength $problems] == 0} {
    puts "PASS $run $group: $figures"
  } else {
    incr failed
    puts "FAIL $run $group: $figures; [llength $problems] problems, first: [lindex $problems 0]"
    set file [open $out/problems_$group.txt w]
    puts $file [join $problems \n]
    close $file
  }
}

puts [format "model_check %s: %s, %d of %d groups failed" $run [expr {$failed ? "FAIL" : "PASS"}] $failed [dict size $members]]
exit [expr {$failed ? 1 : 0}]
