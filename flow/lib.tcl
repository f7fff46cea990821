source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/model.tcl
set stage $::env(ABSTRACT_STAGE)
set mode $::env(MODE)
read_stage $stage
set routed [expr {$stage eq "9_final"}]
set_parasitics

# one session for each mode and corner, since with several corners loaded the
# fast view takes the slow delays
set ::clock_tree_built $routed
model_constraints constraints/tic_quad.$mode.sdc $out/tic_quad.$mode.$corner_name.sdc $routed
if {$mode eq "scan"} {
  shift_checks
}

bound_input_slews

if {$routed} {
  # the corner's own parasitics: slow_1p08V_125C reads 9_final_slow.spef
  read_spef $out/9_final_[lindex [split $corner_name _] 0].spef
} else {
  estimate_parasitics -placement
}

# the views of each mode stand apart from the merged ones
file mkdir $out/modes
set view $out/modes/tic_quad_${mode}_$corner_name.lib
write_timing_model -library_name tic_quad_${mode}_$corner_name -cell_name tic_quad $view
derate_checks $view
if {$mode eq "func"} {
  exit
}

set merged $out/tic_quad_$corner_name.lib
merge_views $out/modes/tic_quad_func_$corner_name.lib $view $merged tic_quad_$corner_name
sort_timing_groups $merged

# The model gives each clock pin its tree delay as a clock tree path, which
# the top's tree builder balances against. A zero means the tree was missed.
set text [read [open $merged]]
foreach clock {clk_core fwd_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set pin [string range $text $start [expr {$start + 2000}]]
  set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $pin -> delay]
  if {$start < 0 || !$found || ($routed && $delay == 0)} {
    error "lib: no clock tree delay on $clock"
  }
  puts "lib: $clock tree delay $delay ns at $corner_name"
}
