source $::env(FLOW_DIR)/common.tcl
read_stage $::env(ABSTRACT_STAGE)

# The whole partition is
# blocked on every layer it may route, and the top keeps to Metal5 over it.
write_abstract_lef -bloat_occupied_layers $out/tic_quad.lef.raw
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set text [read [open $out/tic_quad.lef.raw]]
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
}
regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction  END\n" text
# The abstract writer gives the pins no antenna values, so the top's antenna
# check would take the partition's inputs for gateless and its outputs for
# undriven, and never repair a long top wire into or out of the partition.
# Each pin gets the gate area of the cells behind it, or the diffusion area
# of its driver, from the kit's cell abstract.
set areas {}
foreach line [split [read [open $platform/lef/sg13g2_stdcell.lef]] \n] {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
    dict set areas $master/$pin $kind $area
  }
}
set pin_areas {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
  set total 0.0
  foreach iterm [$net getITerms] {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $areas $key $kind]} {
      set total [expr {$total + [dict get $areas $key $kind]}]
    }
  }
  if {$total == 0} {
    error "abstract: pin [$bterm getName] has no [string tolower $kind] area behind it"
  }
  dict set pin_areas [$bterm getName] [list $kind $total]
}
set lines {}
set pin ""
set marked 0
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    # the first port layer of the pin, written into its antenna line below
    if {[dict exists $pin_areas $pin]} {
      lassign [dict get $pin_areas $pin] kind total
      set at [expr {[llength $lines] - 1}]
      while {![regexp {^    (DIRECTION|USE) } [lindex $lines $at]]} {
        incr at -1
      }
      if {$kind eq "GATE"} {
        set entry [list "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $total $layer]]
      } else {
        set entry [list [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $total $layer]]
      }
      set lines [linsert $lines [expr {$at + 1}] {*}$entry]
      incr marked
    }
    set pin ""
  }
}
if {$marked != [dict size $pin_areas]} {
  error "abstract: antenna values written for $marked of [dict size $pin_areas] pins"
}
set text [join $lines \n]
puts "abstract: antenna values on $marked pins"
set file [open $out/tic_quad.lef w]
puts -nonewline $file $text
close $file
puts "abstract: wrote $out/tic_quad.lef"
