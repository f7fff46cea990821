source $::env(FLOW_DIR)/common.tcl
read_stage 5_place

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
read_constraints $copy

set_parasitics
estimate_parasitics -placement
write_timing_model -library_name tic_quad_$corner_name -cell_name tic_quad $out/tic_quad_$corner_name.lib
puts "lib: wrote $out/tic_quad_$corner_name.lib"
