# CLOCK LEAVES AT THEIR REGISTERS
# The tree builder holds the main tree's register leaves to CTS_CLUSTER_DIAMETER, but it builds a
# clock gate's subtree as an H-tree whose leaf buffers stand at the branch points, not among their
# registers. Leaves of the flow registers' gates drove 17 registers from up to 40 um away, with
# 102.2 ps of clock slew at TT against the registers' 60 ps (run slice48i). A leaf buffer farther
# than the leaf diameter from one of its registers is therefore moved to the centre of its
# registers' bounding box, which gives the shortest longest branch. Where the registers themselves
# spread wider than the diameter, the farther half along the box's longer side moves to a twin of
# the leaf buffer on the same input net, placed at its own centre. The tree keeps its levels, and
# the caller legalizes.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set leaf_diameter [expr {$::env(CTS_CLUSTER_DIAMETER) * $micron}]
proc box_centre {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
  }
  return [list $x $y $reach]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A leaf buffer and the clock pins of its registers, with their places.
proc leaf_registers {net} {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $points] || ![string match BUFx* [[$driver getMaster] getName]] ||
      [$driver getPlacementStatus] ne "PLACED"} {
    return {}
  }
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, abs([lindex $point 1] - $driver_x) + abs([lindex $point 2] - $driver_y))}]
  }
  return [list $driver $points $reach]
}

proc longest_reach {block} {
  set longest 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf [leaf_registers $net]
    if {[llength $leaf]} {
      set longest [expr {max($longest, [lindex $leaf 2])}]
    }
  }
  return $longest
}

set before [longest_reach $block]
set moved 0
set twins 0
# A split half that still spreads too wide is split again on the next pass.
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf [leaf_registers $net]
    if {![llength $leaf]} continue
    lassign $leaf driver points reach
    if {$reach <= $leaf_diameter} continue

    lassign [box_centre $points] centre_x centre_y new_reach
    if {$new_reach > $leaf_diameter && [llength $points] > 1} {
      set xs {}
      set ys {}
      foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
      }
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
      set half [expr {[llength $sorted] / 2}]
      set near [lrange $sorted 0 [expr {$half - 1}]]
      set far [lrange $sorted $half end]
      set twin [odb::dbInst_create $block [$driver getMaster] clock_leaf_twin_$twins]
      [$twin findITerm A] connect [[$driver findITerm A] getNet]
      set twin_net [odb::dbNet_create $block clock_leaf_twin_${twins}_clk]
      $twin_net setSigType CLOCK
      [$twin findITerm Y] connect $twin_net
      foreach point $far {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $twin_net
      }
      lassign [box_centre $far] twin_x twin_y
      place_centred $twin $twin_x $twin_y
      lassign [box_centre $near] centre_x centre_y
      incr twins
    }
    place_centred $driver $centre_x $centre_y
    incr moved
    incr changed
  }
  if {!$changed} break
}
set after [longest_reach $block]
puts [format "Clock leaves moved to their registers: %d, %d of them split; longest reach %.1f um before, %.1f um after" \
  $moved $twins [expr {$before / double($micron)}] [expr {$after / double($micron)}]]
if {$after > $leaf_diameter} {
  utl::warn FLW 967 [format "a clock leaf still reaches %.1f um, past the leaf diameter" [expr {$after / double($micron)}]]
}
