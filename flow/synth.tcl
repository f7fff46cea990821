yosys -import

set top $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
# the clock gate is kept out of mapping only, so the RTL's own sg13g2_slgcp_1 stays
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# cell and macro views
read_liberty -lib -overwrite $slow_lib
read_liberty -lib -overwrite $platform/lib/${sram}_slow_1p08V_125C.lib

# elaboration
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --blackboxed-module $sram]
if {![info exists ::env(BLACKBOXES)]} {
  set ::env(BLACKBOXES) {}
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, flat within the level
synth -flatten -top $top
opt -purge

# register names follow the rtl
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*} {t:$_DLATCH*}

# mapping
techmap -map $platform/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero
abc -liberty $slow_lib -script $::env(FLOW_DIR)/abc.script -D [expr {round($::env(CLOCK_PERIOD) * 1000)}] {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean
check -assert -mapped

# area with and without the buffers that abc adds, which the floorplan removes
tee -q -o $out/synth_stat.txt stat -liberty $slow_lib
tee -q -o $out/synth_stat_nobuf.txt stat -liberty $slow_lib t:* t:sg13g2_buf_* %d
foreach {label file} [list "with buffers" $out/synth_stat.txt "without buffers" $out/synth_stat_nobuf.txt] {
  set text [read [open $file]]
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $text -> cells
  regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} $text -> area
  puts [format "synth %s: %s cells %s, area %.0f um2" $top $label $cells $area]
}

write_verilog -noattr $out/1_synth.v

# The slang frontend hangs the internal parameters of a blackboxed partition on
# its instances, which the partition's views do not have, so they are removed.
foreach module $::env(BLACKBOXES) {
  set file [open $out/1_synth.v]
  set text [read $file]
  close $file
  regsub -all "(\n  $module) #\\(\n(?:    \[^\n\]*\n)*?  \\)" $text {\1} text
  set file [open $out/1_synth.v w]
  puts -nonewline $file $text
  close $file
}
