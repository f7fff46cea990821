set step $::env(STEP)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# The top's timing models are written by sta from the partitions' netlists
# and parasitics, with the partition's path exceptions applied to each
# instance as flat timing applies them. A partition view holds one check
# value for each input, timed at the slew that bounds it, whatever the slew
# there: the top's wires bring 0.45 to 2.08 ns of slew to the chain inputs
# (run F12 at slow), and a func model written on run F18's partition views,
# timed at 0.5 ns at every data input, read the converter pins' setup
# 0.23 ns more pessimistic at slow than flat timing does. openroad reads a
# partition only as a block.
set flat [expr {$step eq "model"}]
if {$flat != ([info commands ord::get_db] eq "")} {
  error "views: the top's timing models are written by sta, every other view by openroad"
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
source $::env(FLOW_DIR)/model.tcl
set_thread_count 3
set stage_dir $out
set views $::env(VIEWS_DIR)

# the memory's run-time Liberty copy goes to the views' scratch folder
set out $views/work
file mkdir $out

if {$flat} {
  source $::env(FLOW_DIR)/partition_exceptions.tcl
  if {[catch {partition_exceptions constraints/tic_quad.$mode.sdc} partition_exceptions]} {
    error "views: constraints/tic_quad.$mode.sdc: $partition_exceptions"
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
# delays. Its input slews are those of the partition's own views.
if {$step eq "partition"} {
  model_constraints constraints/tic_quad.scan.sdc $out/tic_quad.scan.$corner_name.sdc
  shift_checks
  bound_input_slews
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
model_constraints constraints/tic_top.$mode.sdc $out/tic_top.$mode.$corner_name.sdc 1 $flat
if {$mode eq "scan"} {
  shift_checks
}
foreach partition $partitions {
  foreach exception $partition_exceptions {
    lassign $exception command arguments
    utl::teeStringBegin
    set status [catch {apply_exception $partition $command $arguments} message]
    set text [utl::teeStringEnd]
    if {$status || [regexp -line {^\[(WARNING|ERROR) .*$|Warning.*$} $text message]} {
      error "views: partition exception $command $arguments on $partition: $message"
    }
  }
}
puts "views: [llength $partition_exceptions] exceptions of the partition applied to each of [llength $partitions] instances, $mode at $corner_name"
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
