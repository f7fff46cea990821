proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# walk back from a clock pin through buffers, inverters and clock gates to the port
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  set falling 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $falling]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    set source [$driver getInst]
    if {[string match sg13g2_inv_* $cell]} {
      set falling [expr {!$falling}]
      set net [pin_net $source A]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [pin_net $source A]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set net [pin_net $source CLK]
    } else {
      break
    }
  }
  return [list unknown $falling]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a negative latch on the launching clock holds the shifted bit for half a cycle
proc lockup_latch {previous index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dllrq_1]
  set name "scan_lockup_$index"
  set latch [odb::dbInst_create $block $master $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $tie_net
  connect_pin $latch RESET_B $tie_net
  connect_pin $latch D [output_net $previous Q]
  connect_pin $latch GATE_N [pin_net $previous CLK]
  set q_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $q_net
  set location [$previous getLocation]
  foreach cell [list $latch $tie] {
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
  }
  return $q_net
}

# flops in domain order, each domain in a serpentine over bands of the core
proc scan_order {band} {
  set band_dbu [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    lassign [clock_root $inst] root falling
    if {$root eq "unknown"} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band_dbu)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $root $falling $row $key $inst]
  }
  set flops [lsort -integer -index 3 $flops]
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  return [lsort -index 0 $flops]
}

# move an output port from its tie cell onto a chain's last net
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  } elseif {$old ne "NULL" && [$old getName] eq $port} {
    # The tied-off net can feed other constant inputs and keeps the port's
    # name, which the written netlist would then short to the port.
    $old rename "[regsub -all {[^A-Za-z0-9]+} $port _]tie"
  }
  $bterm connect $net
}

# each partition chain leaves on the scan_out bit of the scan_in bit that feeds it
proc join_partition_chains {master} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_in* $pin]} {
        continue
      }
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms] != 1} {
        error "scan: [$inst getName]/$pin is not fed straight from a scan_in port"
      }
      set port [string map {scan_in scan_out} [[lindex $bterms 0] getName]]
      set out_pin [string map {scan_in scan_out} $pin]
      drive_port $port [output_net $inst $out_pin]
      incr joined
    }
  }
  if {$joined == 0} {
    error "scan: no scan_in pin of a $master instance found"
  }
  puts "scan: $joined partition chains joined to their ports"
}

proc stitch_scan {chains band first_stage_pattern} {
  set flops [scan_order $band]
  set count [llength $flops]
  set scan_en [port_net scan_en]
  set latches 0
  set ports_in [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
  set ports_out [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]]
  if {[llength $ports_in] < $chains || [llength $ports_out] < $chains} {
    error "scan: $chains chains need as many scan_in and scan_out ports"
  }
  set first_chain [expr {[llength $ports_in] - $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $flops $start $end]

    # a chain never ends on the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
      if {![string match $first_stage_pattern [[lindex $members $i 4] getName]]} {
        break
      }
    }
    if {$i != $last} {
      set tail [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $tail
    }

    set port_in [lindex $ports_in [expr {$first_chain + $chain}]]
    set port_out [lindex $ports_out [expr {$first_chain + $chain}]]
    set net [port_net $port_in]
    set previous {}
    foreach flop $members {
      lassign $flop root falling row key inst
      if {$previous ne ""} {
        lassign $previous previous_root previous_falling
        if {$root ne $previous_root || ($previous_falling && !$falling)} {
          set net [lockup_latch [lindex $previous 4] [incr latches]]
        }
      }
      connect_pin $inst SCD $net
      connect_pin $inst SCE $scan_en
      set net [output_net $inst Q]
      set previous $flop
    }

    drive_port $port_out $net
    puts [format "scan chain %d: %s to %s, %d flops" $chain $port_in $port_out [llength $members]]
  }
  puts "scan: $count flops in $chains chains, $latches lockup latches"
}
