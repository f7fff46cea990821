# Antenna diodes at the partitions' edges, placed before global routing.
#
# The partition's abstract gives each pin antenna values on its own layer
# only: an output pin carries its driver's diffusion although that driver
# may join the pin only above it, and an input pin carries none of the
# metal inside the partition. So the router's antenna check and repair take
# a top gate driven from a partition for protected, and count only the
# top's metal on a net into a partition. The stricter copy of the kit's
# antenna deck (scripts/antenna_strict.sh) found 10 such gate inputs over
# the ratio of 200 on the released top, none of which the flow's repair
# had seen. Each partition input and each top gate that a partition drives
# therefore gets an sg13g2_antennanp on its net here, beside the pin just
# outside the partition's edge, or beside the gate. Clock nets get none:
# their trees are built and balanced, and each partition clock pin is
# driven by a buffer of the tree placed beside it. Nor do the converter
# inputs: each is driven by its own pin buffer, which stands in the row
# under the partition kept for those buffers, a few um from the pin, and
# that row has no site left for a diode.
#
# A memory's inputs have the same blind spot: a gate inside memory
# u_memory_b1, 33 um from its address and control pins, stood at 228.5 on
# the released top, although the memory's layout alone passes the same
# deck. The memories' address, enable and write pins therefore get a diode
# each as well. Their write data comes from latches that stand in a row over
# the pins, and the rest are tied.
#
# Only the diodes are legalized; every other cell is locked meanwhile.
# Sourced by the global-route stage (flow/global_route.tcl) before routing.

proc place_edge_diodes {block sram clock_pins pin_buffered memory_pins} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "edge_diodes: no cell sg13g2_antennanp"
  }
  set row_height [expr {round(3.78 * $dbu)}]
  set diode_width [expr {round(1.44 * $dbu)}]
  set offset [expr {round(0.48 * $dbu)}]
  set targets {}
  set skipped_clock 0
  set skipped_buffered 0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {![$m isBlock]} {
      continue
    }
    set memory [expr {[$m getName] eq $sram}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $clock_pins} {
        incr skipped_clock
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin_name [[$iterm getMTerm] getName]
        if {$memory && [llength [lmap pattern $memory_pins {expr {[string match $pattern $pin_name] ? 1 : [continue]}}]] == 0} {
          continue
        }
        if {[llength [lmap pattern $pin_buffered {expr {[string match $pattern $pin_name] ? 1 : [continue]}}]] > 0} {
          incr skipped_buffered
          continue
        }
        # just outside the partition's edge nearest the pin
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [list \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset - $row_height}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $diode_width}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
        lappend targets [list $net $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {!$memory && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock]} {
            continue
          }
          lassign [$load_inst getLocation] x y
          lappend targets [list $net $x $y "[$load_inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  set index 0
  set created {}
  foreach target $targets {
    lassign $target net x y load
    set name edge_diode_$index
    incr index
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend created [list $diode $x $y]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match edge_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set worst 0.0
  set total 0.0
  foreach entry $created {
    lassign $entry diode x y
    lassign [$diode getLocation] lx ly
    set moved [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set total [expr {$total + $moved}]
    if {$moved > $worst} {
      set worst $moved
    }
  }
  set count [llength $created]
  if {$count == 0} {
    error "edge_diodes: no partition or memory pin found"
  }
  puts [format "edge_diodes: %d diodes, %d clock pins and %d pin-buffered inputs left out, moved %.1f um on average and %.1f um at most" \
    $count $skipped_clock $skipped_buffered [expr {$total / $count}] $worst]
  global_connect
}
