source $::env(FLOW_DIR)/common.tcl
source $flow_dir/extract.tcl
# The top's last violations are fixed by a stage of their own after the
# scan ECO.
read_stage_corners [expr {$level eq "tic_top" ? "8_eco_fix" : "8_eco"}]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# plain fill only, since the kit's decap cells break M1.b
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

puts "9_final: [rename_port_nets] port nets renamed"

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_stage 9_final
write_def $out/9_final.def
write_verilog $out/9_final.v

# parasitics and timing at both corners
write_corner_spefs $out/9_final
read_corner_spefs $out/9_final
report_stage_timing 9_final

# layout stream
set views [list $platform/gds/sg13g2_stdcell.gds]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
if {$level eq "tic_top"} {
  # the partition's layout from its build, its abstract from the views that
  # the top was built against
  lappend views $platform/gds/$sram.gds $::env(QUAD_BUILD)/9_final.gds
  lappend lefs $platform/lef/$sram.lef $::env(QUAD_DIR)/tic_quad.lef
}
exec $::env(PYTHON_EXE) $flow_dir/gds.py $level $out/9_final.def $out/9_final.gds \
  $platform/sg13g2.map [join $lefs ,] [join $views ,] >@ stdout 2>@ stderr

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 $out/9_final.png
puts "9_final: wrote $out/9_final.gds"
