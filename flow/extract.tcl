# per-corner extraction and routed-database helpers, sourced after common.tcl
# by the stages that extract

# Sign-off extracts with the kit's rules, at nominal for the typical corner
# and with the capacitance about 11% higher at slow (max RC) and lower at
# fast (min RC), as its timing help states. The flow's single nominal
# extraction read up to 0.155 ns better than sign-off at slow (run F4). Each
# corner now gets its own parasitics, scaled by 12% so as to err on the safe
# side.
set rc_scales {slow 1.12 typ 1.0 fast 0.88}

# extracts the loaded database and writes PREFIX_CORNER.spef for each corner
proc write_corner_spefs {prefix} {
  global platform rc_scales
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set current 1.0
  dict for {corner scale} $rc_scales {
    set factor [expr {$scale / $current}]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set current $scale
    write_spef ${prefix}_$corner.spef
  }
}

# reads each repair corner's parasitics from PREFIX_CORNER.spef
proc read_corner_spefs {prefix} {
  global repair_corners
  foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Extraction drops the router's patches from the database, so a routed stage
# is extracted in a session of its own and only its parasitics are read here.
proc extract_in_session {name} {
  global out flow_dir
  set script [open $out/${name}_extract.tcl w]
  puts $script "source $flow_dir/common.tcl"
  puts $script "source $flow_dir/extract.tcl"
  puts $script "read_stage $name"
  puts $script "rename_port_nets"
  puts $script "write_corner_spefs $out/$name"
  close $script
  exec openroad -no_splash -exit $out/${name}_extract.tcl > $out/${name}_extract.log 2>@1
  read_corner_spefs $out/$name
}

# a net's pins, their cells, masters and places
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

# signal nets at the router violations of a report
proc violated_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      # a port's net may have been renamed ahead of extraction
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set bterm [$block findBTerm [string map {\\ {}} $name]]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      }
      if {$net eq "NULL" || $net eq ""} {
        error "router violation on net $name, which is not in the database"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

# The incremental global route loads the routed guides on a grid of its own
# unless it is given the global-route stage's origin, whose gcell rows start
# at the partitions' north edge. On a grid from the die's corner the
# partitions' pins lie in gcells mostly over the partition, which count as
# full: in the top's functional ECO of run F6, nets to and from partition
# pins that the repair touched were routed round the quads (eb_slip of quad 3
# from 1,750 um of guides to 8,900 um, 0.40 pF to 1.12 pF, 5.9 ns of slew).
proc route_grid_origin {} {
  global gcell_size sram
  set origin {0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram} {
      set origin [list 0 [expr {[[$inst getBBox] yMax] % round($gcell_size * 1000)}]]
    }
  }
  return $origin
}
