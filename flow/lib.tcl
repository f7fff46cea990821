source $::env(FLOW_DIR)/common.tcl
set stage $::env(ABSTRACT_STAGE)
read_stage $stage

# A driving cell on the clock port would be counted into every arc, so the
# view is written from a copy of the constraints without one.
set copy $out/tic_quad_$corner_name.sdc
set source [open $::env(SDC)]
set target [open $copy w]
while {[gets $source line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set routed [expr {$stage eq "9_final"}]
set_parasitics
if {$routed} {
  set ::clock_tree_built 1
  read_constraints $copy
  set_propagated_clock [all_clocks]
  # the corner's own parasitics: slow_1p08V_125C reads 9_final_slow.spef
  read_spef $out/9_final_[lindex [split $corner_name _] 0].spef
} else {
  read_constraints $copy
  estimate_parasitics -placement
}

set view $out/tic_quad_$corner_name.lib
write_timing_model -library_name tic_quad_$corner_name -cell_name tic_quad $view

# The model gives each clock pin its tree delay as a clock tree path, which
# the top's tree builder balances against. A zero means the tree was missed.
set text [read [open $view]]
foreach clock {clk_core fwd_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set pin [string range $text $start [expr {$start + 2000}]]
  set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $pin -> delay]
  if {$start < 0 || !$found || ($routed && $delay == 0)} {
    error "lib: no clock tree delay on $clock"
  }
  puts "lib: $clock tree delay $delay ns at $corner_name"
}
