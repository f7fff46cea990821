# A driving cell on a clock port would be counted into every arc, so a model
# is written from a copy of the constraints without one. A model also relates
# every arc to all pins of the arc's clock with one value, the worst over all
# of them. A clock on several pins is therefore split into one clock for each
# pin, so that each arc is related to the pin whose tree it passes.
#
# Read flat, with each partition as its own netlist, a partition pin is no
# timing node, so a constraint that ends at one matches nothing; the
# partition's own exceptions take its place (flow/partition_exceptions.tcl).
proc model_constraints {sdc copy {propagated 1} {flat 0}} {
  set source [open $sdc]
  set target [open $copy w]
  set split 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match *set_driving_cell* $line]} {
      continue
    }
    if {$flat && [regexp {^set_\w+ .*-to \[get_pins \{u_quad\*/[^\}]+\}\]\s*$} $line]} {
      puts "views: left out, read flat: $line"
      incr dropped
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
  if {$flat && $::mode eq "func" && $dropped != 2} {
    error "views: $sdc holds $dropped constraints ending at partition pins, 2 were expected"
  }
  read_constraints $copy
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

# Check values are scalars, whatever the slew at the pin. A partition's are
# timed with the slowest slew that its view allows at a data input, and with
# none for hold. Chain inputs and test controls, which have a 40 ns cycle, are
# timed with the kit's own limit and get no bound of their own.
set partition_input_slew 0.5
set partition_loose_inputs {clk_core fwd_clk scan_in scan_en test_mode}

proc bound_input_slews {} {
  set bound $::partition_input_slew
  set loose $::partition_loose_inputs
  foreach port [all_inputs] {
    set name [regsub {\[\d+\]$} [get_full_name $port] ""]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set slew [expr {$name in $loose ? 2.5074 : $bound}]
    set_input_transition -max $slew $port
    set_input_transition -min 0.0 $port
  }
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

# The partition's view serves the top in both modes, since sign-off reads one
# Liberty view of a block for each corner. Each check arc takes the larger of
# its values in the two modes, and an arc of one mode alone is kept as it is.
# Every input that is not a clock or a test control gets the slew bound that
# its check values were timed with as its max_transition, so that the top
# keeps its wires within it.
proc liberty_groups {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc check_arcs {lines} {
  set arcs {}
  set pin ""
  set depth 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if {[regexp {^\s*timing_type : ((setup|hold)_\w+);} $line -> type]} {
      set key [list $pin $related $type]
    }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
      set edge $transition
    }
    if {[info exists key] && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set arcs $key $edge $value
    }
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      unset -nocomplain key
    }
  }
  return $arcs
}

proc check_group {indent pin related type arcs} {
  set lines [list "${indent}timing() \{" "$indent  related_pin : \"$related\";" "$indent  timing_type : $type;"]
  foreach edge {rise fall} {
    if {[dict exists $arcs [list $pin $related $type] $edge]} {
      lappend lines "$indent  ${edge}_constraint(scalar) \{" \
        "$indent    values(\"[dict get $arcs [list $pin $related $type] $edge]\");" "$indent  \}"
    }
  }
  lappend lines "$indent\}"
  return $lines
}

proc merge_views {func scan view name} {
  set bound $::partition_input_slew
  set loose $::partition_loose_inputs
  set func_lines [liberty_groups $func]
  set func_arcs [check_arcs $func_lines]
  set scan_arcs [check_arcs [liberty_groups $scan]]

  # the larger value of each arc and edge
  set arcs $func_arcs
  set raised 0
  set added {}
  dict for {key edges} $scan_arcs {
    if {![dict exists $func_arcs $key]} {
      dict lappend added [lindex $key 0] $key
    }
    dict for {edge value} $edges {
      if {![dict exists $arcs $key $edge] || $value > [dict get $arcs $key $edge]} {
        dict set arcs $key $edge $value
        incr raised
      }
    }
  }

  set result {}
  set pin ""
  set group {}
  set depth 0
  set bounded 0
  set input 0
  set written 0
  foreach line $func_lines {
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} {
        continue
      }
      set text [join $group \n]
      if {[regexp {related_pin : "([^"]+)";} $text -> related] &&
          [regexp {timing_type : ((setup|hold)_\w+);} $text -> type]} {
        regexp {^(\s*)} [lindex $group 0] -> indent
        lappend result {*}[check_group $indent $pin $related $type $arcs]
        incr written
      } else {
        lappend result {*}$group
      }
      continue
    }
    if {$pin ne "" && [regexp {^\s*timing\(\) \{$} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set input 0
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    if {[regexp {^\s*direction : input;} $line]} {
      set input 1
    }
    lappend result $line
    if {$pin ne "" && $input && [regexp {^(\s*)capacitance : } $line -> indent]} {
      if {[regsub {\[\d+\]$} $pin ""] ni $loose} {
        lappend result "${indent}max_transition : $bound;"
        incr bounded
      }
      if {[dict exists $added $pin]} {
        foreach key [dict get $added $pin] {
          lappend result {*}[check_group $indent $pin [lindex $key 1] [lindex $key 2] $arcs]
          incr written
        }
        dict unset added $pin
      }
    }
  }
  if {[dict size $added] > 0} {
    error "views: scan arcs of pins [dict keys $added] found no pin in $func"
  }
  if {$written != [dict size $arcs]} {
    error "views: $written check arcs written to $view, [dict size $arcs] merged"
  }
  set file [open $view w]
  puts -nonewline $file [join $result \n]
  close $file
  puts "views: $view merged from func and scan, $raised values raised or added from scan, $bounded inputs bounded to $bound ns"
}
