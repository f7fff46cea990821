set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set quad_dir $::env(QUAD_DIR)
set out $::env(OUT)
set parasitics [expr {![info exists ::env(NO_PARASITICS)] || $::env(NO_PARASITICS) eq "0"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set run "$mode $corner"
set failures 0

sta::set_thread_count 4

# limits in ns
set limits {
  spread 0.350
  fwd_clk_insertion 2.7
  clk_core_insertion 4.6
  partition_insertion 2.7
  clk_core_skew 0.8
  partition_skew 0.5
  window_early -0.5
  window_late 1.0
}
if {[info exists ::env(LIMITS)]} {
  set limits [dict merge $limits $::env(LIMITS)]
  puts "NOTE $run: limits changed to {$::env(LIMITS)}"
}

proc stop {message} {
  global run
  catch {sta::redirect_string_end}
  puts "FAIL $run: $message"
  exit 1
}

proc verdict {name figure limit {unit ns} {less 1}} {
  global run failures
  if {$less ? $figure <= $limit : $figure >= $limit} {
    set result PASS
  } else {
    set result FAIL
    incr failures
  }
  if {$unit eq ""} {
    puts [format "%s %s %s: %d, limit %d" $result $run $name $figure $limit]
  } else {
    puts [format "%s %s %s: %.3f %s, limit %.3f %s" $result $run $name $figure $unit $limit $unit]
  }
}

proc need {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  return $path
}

# commands that report their trouble only as warnings
proc quietly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\n$message"
  }
  return [list $status $text]
}

# libraries and netlists
read_liberty [need $platform/lib/sg13g2_stdcell_$corner.lib]
read_liberty [need $platform/lib/${sram}_[string map {m40C m55C} $corner].lib]
read_verilog [need $quad_dir/layout/final.v]
read_verilog [need $top_dir/layout/final.v]
lassign [quietly {link_design tic_top}] status text
if {$status || [regexp -line {^.*(not found|black box|Error).*$} $text problem]} {
  stop "link: [expr {$status ? $text : $problem}]"
}

set quads {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "tic_quad"} {
    lappend quads [get_full_name $cell]
  }
}
set quads [lsort $quads]
if {$quads ne {u_quad0 u_quad1 u_quad2 u_quad3}} {
  stop "the top holds the partitions {$quads}"
}

# parasitics, the partition's once for each instance
if {$parasitics} {
  set top_spef [need $top_dir/parasitics/$corner.spef]
  set quad_spef [need $quad_dir/parasitics/$corner.spef]
  set file [open $out/spef.log w]
  lassign [quietly {read_spef $top_spef}] status text
  puts $file $text
  if {$status} {
    stop "read_spef: $text"
  }
  foreach quad $quads {
    lassign [quietly {read_spef -path $quad $quad_spef}] status text
    puts $file $text
    if {$status} {
      stop "read_spef -path $quad: $text"
    }
  }
  close $file
  lassign [quietly {report_parasitic_annotation}] status text
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "no parasitic annotation report"
  }
  # The tree builder's dummy loads and a few cells drive no net, so the
  # extractor has nothing to annotate there. Only drivers with a load count.
  set dangling 0
  if {$unannotated > 0} {
    lassign [quietly {report_parasitic_annotation -report_unannotated}] status listing
    set file [open $out/unannotated.txt w]
    puts $file $listing
    close $file
    set listed 0
    foreach line [split $listing \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      incr listed
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        stop "unannotated driver $name is not a pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr dangling
      }
    }
    if {$listed != $unannotated} {
      stop "unannotated driver list has $listed pins, the summary $unannotated"
    }
    puts "NOTE $run: $dangling unannotated drivers have no load and are not counted"
  }
  verdict "drivers without parasitics" [expr {$unannotated - $dangling}] 0 ""
  verdict "drivers with some loads unannotated" $partial 0 ""
  if {$partial > 0} {
    report_parasitic_annotation -report_unannotated > $out/partial.txt
  }
} else {
  puts "NOTE $run: parasitics skipped, wires have no delay"
}

# constraints
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set clock_tree_built 1
lassign [quietly {read_sdc [need $constraints/tic_top.$mode.sdc]}] status text
if {$status} {
  stop "read_sdc: $text"
}
set file [open $out/sdc.log w]
puts $file $text
close $file
set warnings [regexp -all -line {^Warning} $text]
if {$warnings > 0} {
  puts "NOTE $run: $warnings warnings reading the top's constraints, in sdc.log"
}

# Port delays that count from a register's clock arrival, as
# {line reference_pin line_with_the_pin_left_out}
proc referenced_delays {sdc} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set pattern {^set_(?:in|out)put_delay \S+ .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{[^\}]+\}\]$}
  set found {}
  foreach line $lines {
    if {![regexp {^set_(in|out)put_delay .*-reference_pin} $line]} {
      continue
    }
    if {![regexp $pattern $line -> pin]} {
      stop "unread port delay in $sdc: $line"
    }
    lappend found [list $line $pin [string map [list "{$pin}" {{}}] $line]]
  }
  return $found
}

# Sign-off times the top with each partition and memory as a block, so the
# SDC's at_mean_arrival picks a register near the mean clock arrival of the
# top's own registers. Flat, the same call also averages every partition
# register and memory clock pin and picks another register. The referenced
# port delays are therefore given again with the pin that sign-off used for
# this mode and corner, so the port budgets count from the same reference.
set signoff_timing [expr {[info exists ::env(SIGNOFF_TIMING)] ? $::env(SIGNOFF_TIMING) : ""}]
write_sdc -digits 6 -no_timestamp $out/flat_reference.sdc
if {$signoff_timing eq ""} {
  puts "NOTE $run: no sign-off timing of this layout, port budgets count from the flat mean clock arrival"
} else {
  set record [need $signoff_timing/$mode/$corner/effective.sdc]
  set signoff_delays [referenced_delays $record]
  set flat_delays [referenced_delays $out/flat_reference.sdc]
  set signoff_lines [lsort [lmap delay $signoff_delays {lindex $delay 2}]]
  set flat_lines [lsort [lmap delay $flat_delays {lindex $delay 2}]]
  if {[llength $signoff_lines] == 0 || $signoff_lines ne $flat_lines} {
    stop "the referenced port delays differ from those in $record\
      ([llength $flat_lines] here, [llength $signoff_lines] there)"
  }
  foreach delay $signoff_delays {
    lassign [quietly [list eval [lindex $delay 0]]] status text
    if {$status || [string match *Warning* $text]} {
      stop "[lindex $delay 0]: $text"
    }
  }
  write_sdc -digits 6 -no_timestamp $out/signoff_reference.sdc
  set moved [referenced_delays $out/signoff_reference.sdc]
  if {[lsort [lmap delay $moved {lindex $delay 0}]] ne [lsort [lmap delay $signoff_delays {lindex $delay 0}]]} {
    stop "the port delays did not take sign-off's reference, see signoff_reference.sdc"
  }
  set flat_pins [lsort -unique [lmap delay $flat_delays {lindex $delay 1}]]
  set signoff_pins [lsort -unique [lmap delay $signoff_delays {lindex $delay 1}]]
  puts "NOTE $run: [llength $signoff_delays] port delays count from sign-off's [join $signoff_pins {, }]\
    instead of the flat mean's [join $flat_pins {, }]"
}

# The partition's exceptions, applied to each instance (flow/partition_exceptions.tcl)
source flow/partition_exceptions.tcl
set partition_sdc [need $constraints/tic_quad.$mode.sdc]
if {[catch {partition_exceptions $partition_sdc} exceptions]} {
  stop $exceptions
}
foreach quad $quads {
  foreach exception $exceptions {
    lassign $exception command arguments
    lassign [quietly {apply_exception $quad $command $arguments}] status text
    if {$status || [string match *Warning* $text]} {
      stop "partition exception $command $arguments on $quad: $text"
    }
  }
}
puts "NOTE $run: [llength $exceptions] exceptions of the partition applied to each of [llength $quads] instances"
set_propagated_clock [all_clocks]

# scan flops in shift
# Shift holds scan_en at 1, so every scan flop loads SCD and never captures D.
# The kit's D checks apply only with SCE at 0, a condition the timer ignores,
# so they are disabled on every scan flop whose SCE it holds at 1. A scan flop
# with SCE at any other value keeps its checks and fails the run.
if {$mode eq "scan"} {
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
  if {[llength $held] + [llength $loose] == 0} {
    stop "no scan flop found"
  }
  set levels {}
  foreach flop $held {
    dict incr levels [expr {[regexp {^(u_quad\d)/} [get_full_name $flop] -> quad] ? $quad : "top"}]
  }
  if {[llength $held] > 0} {
    set_disable_timing -from CLK -to D $held
  }
  puts "NOTE $run: D setup and hold set aside on [llength $held] scan flops with SCE at 1,\
    [join [lmap {level count} $levels {list $level $count}] {, }]"
  verdict "scan flops with SCE not held at 1" [llength $loose] 0 ""
  if {[llength $loose] > 0} {
    set file [open $out/sce_not_held.txt w]
    puts $file [join $loose \n]
    close $file
  }
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict "worst setup slack" $setup 0.0 ns 0
verdict "worst hold slack" $hold 0.0 ns 0
verdict "setup violating endpoints" [sta::endpoint_violation_count max] 0 ""
verdict "hold violating endpoints" [sta::endpoint_violation_count min] 0 ""
# The two kinds of path that flat timing failed on the former reset RTL
# (run F17): the enables of the partitions' register clock gates behind
# core_rst_n (func setup at slow) and the asynchronous reset of fall_toggle
# (scan recovery at slow). Each session names their worst path here; the
# verdicts above judge them with every other path.
proc named_paths {what pins} {
  global run
  if {[llength $pins] == 0} {
    stop "no pins found for $what"
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] == 0} {
    puts "NOTE $run: $what, [llength $pins] pins: no timed path"
    return
  }
  set path [lindex $paths 0]
  puts [format "NOTE %s: %s, %d pins: worst slack %.3f ns, %s to %s" $run $what [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
named_paths "partition clock-gate enables" [get_pins u_quad*/*u_cell/GATE]
named_paths "fall_toggle reset" [get_pins u_quad*/fall_toggle/RESET_B]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/setup.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out/hold.txt

# Arrivals at a pin in ns from the port that starts each path, as
# {transition clock_path source start delay}, from the timer's tags.
proc arrivals {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ ([\^v])(?:min|max) \S+ [\^v]( \(clock (?:prop|ideal)\))? clk_src (\S+)} [$path tag] -> mark clock_path source]} {
        stop "unread path tag [$path tag] at [get_full_name $pin]"
      }
      set start [$path start_path]
      set delay [expr {([$path arrival] - [$start arrival]) * 1e9}]
      lappend found [list [expr {$mark eq "^" ? "rise" : "fall"}] [expr {$clock_path ne ""}] $source [get_full_name [$start pin]] $delay]
    }
    $paths finish
  }
  return $found
}

# latency of the rising transition at a clock pin, which is the active edge
# of every flop and memory of the kit and the closing edge of a lockup latch
proc latency {pin side port} {
  set best {}
  foreach arrival [arrivals $pin $side] {
    lassign $arrival transition clock_path source start delay
    if {$transition ne "rise" || !$clock_path || $start ne $port} {
      continue
    }
    set best [expr {$best eq "" ? $delay : [tcl::mathfunc::$side $best $delay]}]
  }
  return $best
}

# The clock's late arrival at each register that sign-off's port delays
# count from, for the port budgets of the integration notes; judges nothing.
if {[info exists signoff_pins]} {
  foreach name $signoff_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      stop "sign-off's reference pin $name is not one pin here"
    }
    set late {}
    foreach arrival [arrivals $pin max] {
      lassign $arrival transition clock_path source start delay
      if {$transition eq "rise" && $clock_path} {
        lappend late [format "%s %.3f ns" $start $delay]
      }
    }
    puts "NOTE $run: clock arrival at sign-off's reference pin $name: [join [lsort -unique $late] {, }]"
  }
}

proc data_delays {pin side port} {
  set delays {}
  foreach arrival [arrivals $pin $side] {
    lassign $arrival transition clock_path source start delay
    if {!$clock_path && $start eq $port} {
      lappend delays $delay
    }
  }
  if {[llength $delays] == 0} {
    stop "no path from $port to [get_full_name $pin]"
  }
  return $delays
}

proc range {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set details [open $out/figures.txt w]

# per-lane spread of data minus fwd_clk arrival at the capture flops
# Late arrivals are compared with late ones and early with early, so the
# derates between launch and capture stay in the slack and out of the spread.
foreach quad $quads {
  set q [string index $quad end]
  set capture_insertion 0.0
  for {set lane 0} {$lane < 4} {incr lane} {
    set flops {}
    for {set bit [expr {7 * $lane}]} {$bit < 7 * $lane + 7} {incr bit} {
      lappend flops rise_data\[$bit\] adc${q}_data\[$bit\] fall_data\[$bit\] adc${q}_data\[$bit\]
    }
    lappend flops rise_frame adc${q}_frame
    set spread 0.0
    set late_clock -1e9
    set early_clock 1e9
    foreach side {max min} {
      set offsets {}
      foreach {flop port} $flops {
        set name $quad/u_capture.$flop
        set clock [latency [get_pins $name/CLK] $side fwd_clk$q]
        if {$clock eq ""} {
          stop "no fwd_clk$q arrival at $name/CLK"
        }
        if {$side eq "max"} {
          set capture_insertion [expr {max($capture_insertion, $clock)}]
        }
        set delays [data_delays [get_pins $name/D] $side $port]
        foreach delay $delays {
          lappend offsets [expr {$delay - $clock}]
          set late_clock [expr {max($late_clock, $clock - $delay)}]
          set early_clock [expr {min($early_clock, $clock - $delay)}]
        }
        puts $details [format "%s %s %s from %s: data %.4f to %.4f, clock %.4f ns" $run $side $name $port \
          [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $clock]
      }
      set spread [expr {max($spread, [range $offsets])}]
    }
    verdict "spread quad $q lane $lane" $spread [dict get $limits spread]
    verdict "clock minus data quad $q lane $lane, latest" $late_clock [dict get $limits window_late]
    verdict "clock minus data quad $q lane $lane, earliest" $early_clock [dict get $limits window_early] ns 0
  }
  verdict "fwd_clk$q insertion to the capture flops" $capture_insertion [dict get $limits fwd_clk_insertion]
}

# clk_core sinks, at the top and in each partition
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set late [latency $pin max clk_core]
  if {$late eq ""} {
    continue
  }
  set early [latency $pin min clk_core]
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_quad\d)/} $name -> quad] ? $quad : "top"}]
  dict lappend sinks $owner [list $name $late $early]
  puts $details [format "%s clk_core %s: late %.4f, early %.4f ns" $run $name $late $early]
}
if {![dict exists $sinks top]} {
  stop "clk_core reaches no register of the top"
}

proc skew {entries} {
  set late [lmap entry $entries {lindex $entry 1}]
  set early [lmap entry $entries {lindex $entry 2}]
  return [expr {max([range $late], [range $early])}]
}

set everything [concat {*}[dict values $sinks]]
verdict "clk_core insertion from the block pin" [tcl::mathfunc::max {*}[lmap entry $everything {lindex $entry 1}]] \
  [dict get $limits clk_core_insertion]
verdict "clk_core skew across the block" [skew $everything] [dict get $limits clk_core_skew]

# The partition pin has no timing node, so its arrival is taken at the
# earliest leaf load of its net, which leaves the pin's own wire in the figure.
foreach quad $quads {
  if {![dict exists $sinks $quad]} {
    stop "clk_core reaches no register of $quad"
  }
  set entries [dict get $sinks $quad]
  set pin_arrival {}
  foreach load [get_pins -of_objects [get_nets $quad/clk_core]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    set arrival [latency $load max clk_core]
    if {$arrival ne ""} {
      set pin_arrival [expr {$pin_arrival eq "" ? $arrival : min($pin_arrival, $arrival)}]
    }
  }
  if {$pin_arrival eq ""} {
    stop "no clk_core arrival behind $quad/clk_core"
  }
  set insertion [expr {[tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] - $pin_arrival}]
  verdict "clk_core insertion inside $quad" $insertion [dict get $limits partition_insertion]
  verdict "clk_core skew inside $quad" [skew $entries] [dict get $limits partition_skew]
}
close $details

puts [format "flat_timing %s: %s, %d failed" $run [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
