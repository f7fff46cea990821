# The partition's path exceptions, for a timing session that reads the top
# with every partition instance as its own netlist (flat timing and the top's
# timing models). Sourced by scripts/flat_timing.tcl and flow/views_lib.tcl.
#
# The partition's own exceptions are evaluated in a scratch interpreter, with
# stubs that keep every object query as a pattern, and then applied to every
# instance. Its ports become the top's driving port or a -through the pin.
proc partition_exceptions {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set recorder [interp create]
  $recorder eval {
    rename source {}
    set recorded {}
    proc unknown {args} {
      return {}
    }
    proc query {kind words} {
      set patterns {}
      foreach word $words {
        if {$word in {-quiet -hierarchical}} {
          continue
        }
        if {[string match -* $word]} {
          error "option $word of a $kind query is not kept"
        }
        lappend patterns {*}$word
      }
      return [list [list $kind $patterns]]
    }
    proc get_pins {args} { query pins $args }
    proc get_cells {args} { query cells $args }
    proc get_ports {args} { query ports $args }
    proc get_nets {args} { query nets $args }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      proc $command {args} "lappend ::recorded \[list $command \$args\]"
    }
    set inner {}
    proc set_case_analysis {value objects} {
      foreach query $objects {
        if {[lindex $query 0] ne "ports"} {
          lappend ::inner "set_case_analysis on $query"
        }
      }
    }
    proc set_disable_timing {args} {
      lappend ::inner "set_disable_timing $args"
    }
  }
  $recorder eval $text
  set recorded [$recorder eval {set recorded}]
  set inner [$recorder eval {set inner}]
  interp delete $recorder
  if {[llength $inner] > 0} {
    error "the partition's [lindex $inner 0] is not carried into the flat run"
  }
  return $recorded
}

proc boundary {quad option port} {
  set pin [get_pins $quad/$port]
  set net [get_nets -quiet -of_objects $pin]
  set ports [get_ports -quiet -of_objects $net]
  if {[string match -*from $option] && [llength $ports] == 1} {
    return [list $option $ports]
  }
  return [list [string map {from through to through} $option] $pin]
}

proc apply_exception {quad command arguments} {
  set words {}
  set object_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word ni $object_options} {
      lappend words $word
      continue
    }
    set objects {}
    foreach query [lindex $arguments [incr i]] {
      lassign $query kind patterns
      foreach pattern $patterns {
        switch $kind {
          pins { set found [get_pins -quiet $quad/$pattern] }
          cells { set found [get_cells -quiet $quad/$pattern] }
          nets { set found [get_nets -quiet $quad/$pattern] }
          ports {
            lassign [boundary $quad $word $pattern] moved found
            lappend words $moved $found
            set found {}
          }
        }
        if {$kind ne "ports" && [llength $found] == 0} {
          error "$quad/$pattern matches nothing"
        }
        lappend objects {*}$found
      }
    }
    if {[llength $objects] > 0} {
      lappend words $word $objects
    }
  }
  # OpenSTA reads the calling command back as a list, so it must be one
  eval [linsert $words 0 $command]
}
