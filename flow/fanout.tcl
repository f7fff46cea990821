# Fanout trees for the nets that repair leaves over the kit's fanout limit.
#
# In run F5 of the top, three reset nets (one of them with 48 loads) kept
# their fanout through every repair: timing repair's unbuffer move took the
# trees of electrical repair off them, and electrical repair, run again,
# reported them repaired without adding a buffer. Their loads are split here
# into groups of nearby pins, each behind a buffer at the group's centre,
# until the driver meets the limit. Clock nets are left to the tree builder.
# The buffers are tied to the supply and then held, so that no later timing
# repair takes them off again.

# groups of at most limit items {x y payload}, halved along the longer side
proc fanout_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_groups [lrange $sorted $half end] $limit]]
}

proc split_fanout {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} {
      continue
    }
    while {[llength $loads] > $limit} {
      set items [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set location [[$iterm getInst] getLocation]
          lassign $location x y
        }
        list $x $y $iterm
      }]
      set inputs {}
      foreach group [fanout_groups $items $limit] {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        set name "fanout_split_[$net getName]_$added"
        set name [regsub -all {[^A-Za-z0-9_]} $name _]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        [$inst findITerm X] connect $output
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $output
        }
        [$inst findITerm A] connect $net
        lappend inputs [$inst findITerm A]
        incr added
      }
      set loads $inputs
    }
    incr split
  }
  global_connect
  foreach inst [$block getInsts] {
    if {[string match fanout_split_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "fanout: $split nets over the limit of $limit split with $added $master_name"
  return $added
}
