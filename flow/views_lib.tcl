set step $::env(STEP)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# The top's scan model is written by sta from the partitions' netlists and
# parasitics. A partition view holds one check value for each chain input,
# whatever the slew there, and the top's wires bring 0.45 to 2.08 ns of slew
# to those pins (run F12 at slow). openroad reads a partition only as a block.
set flat [expr {$step eq "model" && $mode eq "scan"}]
if {$flat != ([info commands ord::get_db] eq "")} {
  error "views: the top's scan model is written by sta, every other view by openroad"
}

# openroad's thread setting and logger tee for sta, with its warnings put in
# the logger's form for the checks below
if {$flat} {
  proc set_thread_count {count} {
    sta::set_thread_count $count
  }
  namespace eval utl {}
  proc utl::teeStringBegin {} {
    sta::redirect_string_begin
  }
  proc utl::teeStringEnd {} {
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set lines [lmap line [split $text \n] {
      if {[regexp {^(Warning|Error) (\d+): (.*)$} $line -> kind id message]} {
        set line [format {[%s STA-%04d] %s} [string toupper $kind] $id $message]
      }
      set line
    }]
    return [join $lines \n]
  }
}

source $::env(FLOW_DIR)/common.tcl
set_thread_count 3
set stage_dir $out
set views $::env(VIEWS_DIR)

# the memory's run-time Liberty copy goes to the views' scratch folder
set out $views/work
file mkdir $out

# The partition's scan exceptions would have to be applied to each instance,
# as flat timing does. It has none, and the flat model stops if one appears.
if {$flat} {
  set file [open constraints/tic_quad.scan.sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*(set_(false_path|multicycle_path|max_delay|min_delay|disable_timing)\M.*)$} $text -> line]} {
    error "views: constraints/tic_quad.scan.sdc holds an exception that the flat scan model leaves out: $line"
  }
  read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
  read_liberty [memory_liberty $platform/lib/${sram}_$sram_corner_name.lib]
  read_verilog $::env(QUAD_NETLIST)
  read_verilog $::env(NETLIST)
  utl::teeStringBegin
  link_design tic_top
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $text message]} {
    error "views: link: $message"
  }
  set partitions [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "tic_quad"} continue
    get_full_name $cell
  }]]
  if {$partitions ne {u_quad0 u_quad1 u_quad2 u_quad3}} {
    error "views: the top holds the partitions {$partitions}"
  }
  foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
      error "views: $partition has no netlist"
    }
  }
} else {
  read_views
  read_db $stage_dir/9_final.odb
}
set ::clock_tree_built 1
set slews $out/slews_$corner_name.txt

# slew of the specification's driver at every input pin, the same in both modes
if {$step eq "slews"} {
  read_constraints constraints/tic_top.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set file [open $slews w]
  foreach port [all_inputs] {
    set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      get_property $port $property
    }]
    puts $file [list [get_full_name $port] {*}$values]
  }
  close $file
  puts "views: input slews at $corner_name written to $slews"
  exit
}

# A driving cell on a clock port would be counted into every arc, so a model
# is written from a copy of the constraints without one. A model also relates
# every arc to all pins of the arc's clock with one value, the worst over all
# of them. A clock on several pins is therefore split into one clock for each
# pin, so that each arc is related to the pin whose tree it passes.
proc model_constraints {sdc copy} {
  set source [open $sdc]
  set target [open $copy w]
  set split 0
  while {[gets $source line] >= 0} {
    if {[string match *set_driving_cell* $line]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) (.*)\[get_ports \{([^\}]+)\}\]\s*$} $line -> clock options ports] &&
        [llength $ports] > 1} {
      puts $target "create_clock -name $clock $options\[get_ports [lindex $ports 0]\]"
      foreach port [lrange $ports 1 end] {
        puts $target "create_clock -name ${clock}_$port $options\[get_ports $port\]"
      }
      incr split
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {$::mode eq "scan" && $split != 1} {
    error "views: $sdc holds $split clocks on several pins, one was expected"
  }
  read_constraints $copy
  set_propagated_clock [all_clocks]
}

# Shift holds scan_en at 1, so a scan flop loads SCD and never captures D.
# The kit's D checks apply only with SCE at 0, a condition the timer ignores,
# so they are set aside on every scan flop whose SCE is held at 1, as flat
# timing does. A scan flop with SCE at any other value stops the session.
proc shift_checks {} {
  set held {}
  set loose {}
  foreach pin [get_pins -hierarchical */SCE] {
    set flop [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $flop]/D]] == 0} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $flop
    } else {
      lappend loose [get_full_name $pin]
    }
  }
  if {[llength $loose] > 0} {
    error "views: SCE is not held at 1 in shift on [llength $loose] scan flops, first [lindex $loose 0]"
  }
  if {[llength $held] == 0} {
    error "views: no scan flop found"
  }
  set_disable_timing -from CLK -to D $held
  puts "views: D checks set aside on [llength $held] scan flops in shift"
}

# Every driver with a load must have parasitics. The tree builder's dummy
# loads and a few cells drive no net, so the extractor leaves them out. A
# partition's parasitics are read once for each instance.
proc read_parasitics {spef {partition_spef ""} {partitions {}}} {
  utl::teeStringBegin
  read_spef $spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
  report_parasitic_annotation -report_unannotated
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "views: no parasitic annotation report for $spef"
  }
  if {[regexp -line {^\[(WARNING|ERROR) \w+-.*$} $text message]} {
    error "views: $spef: $message"
  }
  if {$partial > 0} {
    error "views: $spef leaves $partial drivers partially unannotated"
  }
  set listed 0
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pattern]
    }
    if {$pin eq ""} {
      error "views: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {$listed != $unannotated} {
    error "views: $spef leaves $unannotated drivers unannotated, $listed listed"
  }
  if {[llength $loaded] > 0} {
    error "views: $spef leaves [llength $loaded] drivers with loads unannotated, first [lindex $loaded 0]"
  }
  set read $spef
  if {[llength $partitions] > 0} {
    append read " and $partition_spef for [join $partitions {, }]"
  }
  puts "views: $read read, $unannotated drivers without parasitics and without loads"
}

# Worst setup and hold value of each input, transition, clock pin and edge,
# as {pin rise|fall clock_pin setup_rising ..} in ns, the way the model writer
# finds them: data delay from the pin less the capturing clock's latency, and
# the check itself. The ends of one search are read before the next search
# deletes them.
proc record_ends {values_name name transition side ends} {
  upvar $values_name values
  set clocks {}
  foreach end $ends {
    set edge [$end target_clk_edge]
    if {[$end is_unconstrained] || $edge eq "NULL" || $edge eq ""} {
      continue
    }
    if {[$end is_path_delay]} {
      lappend clocks bound
    }
    lappend clocks [get_name [$edge clock]]
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set clock [$end target_clk_delay]
    set value [expr {(($side eq "max" ? $data - $clock : $clock - $data) + [$end margin]) * 1e9}]
    set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
    foreach source [[$edge clock] sources] {
      set key [list $name $transition [get_full_name $source] $type]
      if {![dict exists $values $key] || [dict get $values $key] < $value} {
        dict set values $key $value
      }
    }
  }
  return [lsort -unique $clocks]
}

# A search keeps the worst end of each pin and path group. A partition pin
# checked against both edges of its clock, or a pin under a bound
# (set_max_delay), whose ends all share one group, would show one capturing
# edge only. Every port is therefore timed again for each edge of the clocks
# that it reaches, and of every clock when it is bound. The resets have no
# input delay, so they start from the default arrival, as in the model writer.
proc check_values {} {
  sta::set_use_default_arrival_clock 1
  set values {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        set options [list -${transition}_from $port -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
        set clocks [record_ends values $name $transition $side [find_timing_paths {*}$options]]
        if {"bound" in $clocks} {
          set clocks [lmap clock [all_clocks] {get_name $clock}]
        }
        foreach clock $clocks {
          foreach edge {rise fall} {
            record_ends values $name $transition $side [find_timing_paths {*}$options -${edge}_to [get_clocks $clock]]
          }
        }
      }
    }
  }
  return $values
}

# The model writer sets the derates aside, so its setup and hold values carry
# none, and a chip never derates a check value. Every value is therefore timed
# again here with the derates and replaced. The same values timed without the
# derates must equal the writer's own, or the model is left unwritten.
proc derate_checks {view} {
  set derated [check_values]
  unset_timing_derate
  set plain [check_values]

  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set written {}
  set pin ""
  set type ""
  set largest {0.0 -}
  set changed [lmap line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(rise|fall)_constraint\(} $line -> transition
    if {[regexp {^(setup|hold)_} $type] && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
      set key [list $pin $transition $related $type]
      if {![dict exists $plain $key] || ![dict exists $derated $key] || abs([dict get $plain $key] - $value) > 0.001} {
        error "views: $view gives $key as $value ns, timed again\
          [expr {[dict exists $plain $key] ? [format %.5f [dict get $plain $key]] : "not found"}]"
      }
      set change [expr {[dict get $derated $key] - $value}]
      if {$change > [lindex $largest 0]} {
        set largest [list $change $key]
      }
      lappend written $key
      set line [format %s%.5f%s $head [dict get $derated $key] $tail]
    }
    set line
  }]
  if {[llength $written] != [dict size $plain]} {
    error "views: $view holds [llength $written] setup and hold values, timed again [dict size $plain]"
  }
  set file [open $view w]
  puts -nonewline $file [join $changed \n]
  close $file
  puts [format "views: %d setup and hold values derated, largest change %+.3f ns at %s" \
    [llength $written] {*}$largest]
}

# The model writer lists a pin's timing groups in the order that sta's
# threads found them: two builds of run F15's scan model from the same
# parasitics differed only in that order. Each run of consecutive timing
# groups is sorted by its text, so that a rebuilt model equals the committed
# one byte for byte.
proc sort_timing_groups {view} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set result {}
  set groups {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend groups [join $group \n]
      }
      continue
    }
    if {[llength $groups]} {
      lappend result {*}[lsort $groups]
      set groups {}
    }
    lappend result $line
  }
  if {$depth != 0 || [llength $groups]} {
    error "views: $view ends inside a timing group"
  }
  set file [open $view w]
  puts -nonewline $file [join $result \n]
  close $file
}

# every clock pin must carry its tree delay, or the tree was missed
proc tree_delays {view clocks} {
  global mode corner_name
  set file [open $view]
  set text [read $file]
  close $file
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    set pin [string range $text $start [expr {$start + 2000}]]
    set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $pin -> delay]
    if {$start < 0 || !$found || $delay == 0} {
      error "views: no clock tree delay on $clock in $view"
    }
    puts "views: $clock tree delay $delay ns, $mode at $corner_name"
  }
}

# scan view of the partition
# Only one corner is loaded, since with several the fast view takes the slow
# delays. No input slews are set, as for the partition's functional views.
if {$step eq "partition"} {
  model_constraints constraints/tic_quad.scan.sdc $out/tic_quad.scan.$corner_name.sdc
  shift_checks
  read_parasitics $::env(SPEF)
  set name tic_quad_scan_$corner_name
  set view $views/$name.lib
  write_timing_model -library_name $name -cell_name tic_quad $view
  derate_checks $view
  tree_delays $view {clk_core fwd_clk}
  sort_timing_groups $view
  exit
}

# The model is written from the driver's slew at each pin as an input
# transition, because its check arcs do not follow the slew at the pin and
# its clock-to-output arcs follow only the load.
model_constraints constraints/tic_top.$mode.sdc $out/tic_top.$mode.$corner_name.sdc
if {$mode eq "scan"} {
  shift_checks
}
set file [open $slews]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name rise_max fall_max rise_min fall_min
  set port [get_ports $name]
  set_input_transition -rise -max $rise_max $port
  set_input_transition -fall -max $fall_max $port
  set_input_transition -rise -min $rise_min $port
  set_input_transition -fall -min $fall_min $port
  incr count
}
close $file
if {$count != [llength [all_inputs]]} {
  error "views: $slews holds $count input slews for [llength [all_inputs]] inputs"
}
if {$flat} {
  read_parasitics $::env(SPEF) $::env(QUAD_SPEF) $partitions
} else {
  read_parasitics $::env(SPEF)
}

# The functional model carries every clock pin's insertion and the port
# timing of func. The scan model holds test_mode and scan_en at 1 with the
# test clock on every clock pin, which one model cannot carry beside func.
set name [expr {$mode eq "func" ? "tic_top_$corner_name" : "tic_top_scan_$corner_name"}]
set view $views/$name.lib
write_timing_model -library_name $name -cell_name tic_top $view
derate_checks $view
tree_delays $view {clk_core clk_reg fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}
sort_timing_groups $view
