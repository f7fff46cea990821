set level $::env(LEVEL)
set out $::env(OUT_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]

# the memory's fast view is characterised at -55 C
set sram_corner_name [string map {m40C m55C} $corner_name]

set_thread_count 8
source $flow_dir/$level.tcl

# The memory's views give A_DOUT a max_capacitance of 6.4e-14 pF, written in
# farads, which stops repair_design. A run-time copy in the build folder reads
# it as 0.064 pF.
proc memory_liberty {path} {
  global out
  set file [open $path]
  set text [read $file]
  close $file
  set text [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
  set copy $out/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc read_views {} {
  global platform sram level out corner_name sram_corner_name
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
  if {$level eq "tic_top"} {
    read_lef $platform/lef/$sram.lef
    read_liberty [memory_liberty $platform/lib/${sram}_$sram_corner_name.lib]
    read_lef $::env(QUAD_DIR)/tic_quad.lef
    read_liberty $::env(QUAD_DIR)/tic_quad_$corner_name.lib
  }
}

proc read_stage {name} {
  global out
  read_views
  read_db $out/$name.odb
}

# any sdc warning fails the run, so that a name matching nothing is caught
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $text message]} {
    error "constraints $sdc: $message"
  }
}

proc set_parasitics {} {
  global platform max_layer
  source $platform/setRC.tcl
  set_routing_layers -signal Metal2-$max_layer
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
  puts "wrote $out/$name.odb"
}
