# CELL STATE
# Master, location, orientation and pin nets of every cell, taken before a netlist or placement
# change on the routed database.
proc inst_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc cell_state { block } {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [inst_nets $inst]]
  }
  return $state
}

# THRESHOLD SWAPS
# The kit draws a cell alike in each threshold flavour, so a cell that only changed its threshold
# keeps its place and its nets keep their wires.
proc threshold_swap { before now } {
  lassign $before old_master old_location old_orient old_nets
  lassign $now new_master new_location new_orient new_nets
  if {$old_location ne $new_location || $old_orient ne $new_orient || $old_nets ne $new_nets} {
    return 0
  }
  set pattern {^(.*)_ASAP7_75t_(L|R|SL)$}
  if {![regexp $pattern $old_master -> old_base] || ![regexp $pattern $new_master -> new_base]} {
    return 0
  }
  return [expr {$old_base eq $new_base}]
}

# CHANGED NETS
# A net has changed when one of its cells is new or has a new master, place or pin connection,
# other than a threshold swap. Nets that lost their wires elsewhere are taken as well.
# The nets of the cells beside a changed cell are taken too. A cell that was resized or added
# next to an unchanged flop left that flop's scan input without an access point for the kept wires,
# and the detailed router stopped on DRT-1231 in its third pass (ECO 1 on slice48j, first repair
# round, root_pending_node[28]/SI), although pin access had been computed again.
proc changed_nets { block state } {
  set changed {}
  set cells {}
  set current [cell_state $block]
  dict for {name now} $current {
    if {[dict exists $state $name] && ([dict get $state $name] eq $now ||
                                       [threshold_swap [dict get $state $name] $now])} {
      continue
    }
    lappend cells [$block findInst $name]
  }
  foreach inst [concat $cells [neighbour_cells $block $cells]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed [$net getName] $net
    }
  }
  return [dict values $changed]
}

# Standard cells within 1 um across and one row above or below a changed cell, fillers and taps
# left out. Their clock nets keep their wires.
proc neighbour_cells { block cells } {
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round(1.0 * $dbu)}]
  set reach_y [expr {round(0.27 * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set grid {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend grid [expr {[$box xMin] / $bucket}] $inst
  }
  set found {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set b [expr {$x0 / $bucket - 1}]} {$b <= $x1 / $bucket} {incr b} {
      if {![dict exists $grid $b]} {
        continue
      }
      foreach other [dict get $grid $b] {
        set o [$other getBBox]
        if {[$o xMax] > $x0 && [$o xMin] < $x1 && [$o yMax] > $y0 && [$o yMin] < $y1} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

# Cells of the start state by row: the row's lower edge maps to a list of {xMin xMax name}.
proc row_index { block state } {
  set rows {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![dict exists $state [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [row_height $block]} {
      dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  return $rows
}

proc row_height { block } {
  return [[[lindex [$block getRows] 0] getSite] getHeight]
}

# True when the cell's box, at its size now, overlaps no other cell of the start state and stays
# inside a placement row and outside every placement blockage and macro halo.
proc fits_in_place { block rows inst } {
  set box [$inst getBBox]
  set name [$inst getName]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [row_height $block]} {
    if {![dict exists $rows $y]} {
      return 0
    }
    foreach other [dict get $rows $y] {
      lassign $other x0 x1 other_name
      if {$other_name ne $name && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        return 0
      }
    }
  }
  set inside 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] == [$box yMin] && [$r xMin] <= [$box xMin] && [$r xMax] >= [$box xMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMax] > [$box xMin] && [$b xMin] < [$box xMax] && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax]} {
      return 0
    }
  }
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set m [$macro getBBox]
    set halo [$macro getHalo]
    set hx0 [$m xMin]; set hy0 [$m yMin]; set hx1 [$m xMax]; set hy1 [$m yMax]
    if {$halo ne "NULL"} {
      set hx0 [expr {$hx0 - [$halo xMin]}]
      set hy0 [expr {$hy0 - [$halo yMin]}]
      set hx1 [expr {$hx1 + [$halo xMax]}]
      set hy1 [expr {$hy1 + [$halo yMax]}]
    }
    if {$hx1 > [$box xMin] && $hx0 < [$box xMax] && $hy1 > [$box yMin] && $hy0 < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# PLACEMENT
# Cells that kept their master and place are locked, so that legalization moves only new and
# resized ones and leaves the other nets' wires on their pins. A threshold swap stays in place.
# With in_place set (after an ECO, whose frozen placement names every cell of the start database
# that moves), a resized cell that overlaps no other cell at its new size is locked in its place
# too, and only the others move. ECO 1 on slice50 moved 8 of the 24 cells that its first repair
# round upsized. Giving such cells their former size instead, and repairing setup again around
# them, left the round at -34.6 ps and the next at -15.3 ps after routing, where moving them had
# reached +11.4 ps.
proc place_changed_cells { block state {in_place 0} } {
  set locked {}
  set placed 0
  set kept 0
  set moving 0
  if {$in_place} {
    set rows [row_index $block $state]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $state $name]} {
      lassign [dict get $state $name] master location
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [inst_nets $inst]]
      if {($master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]) ||
          [threshold_swap [dict get $state $name] $now]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
      if {$in_place && $location eq [$inst getLocation]} {
        if {[fits_in_place $block $rows $inst]} {
          incr kept
          $inst setPlacementStatus LOCKED
          lappend locked $inst
          continue
        }
        incr moving
      }
    }
    incr placed
  }
  if {$in_place} {
    puts "Resized cells kept in place: $kept, placed again: $moving"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Cells placed again: $placed, [llength $locked] locked"
  check_placement -verbose
}

# A net counts as rerouted when its via count on some cut layer has changed. Wire lengths are no
# measure, since extraction reorders every wire and changes its segment lengths.
proc wire_signature { net } {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set lengths [drt::route_layer_lengths $wire]
  set vias {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend vias [lindex $lengths [$layer getNumber]]
    }
  }
  return $vias
}

# Pins that the detailed router named in DRT-1231 in this session, read from the newest log of the
# flow's log folder. The names keep their escaped brackets, as the database holds them.
proc access_point_failures {} {
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain [file join $::env(LOG_DIR) *.log]]]
  if {[llength $logs] == 0} {
    return {}
  }
  set handle [open [lindex $logs end]]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# INCREMENTAL ROUTE
# Removes the wires of the given nets and routes them again, leaving every other net's wires in
# place. Fails on an unrouted net or a violation the detailed router leaves.
# A net given twice is taken once. The clock pin stage on run top_9 gave the old clock net of each
# buffered pin twice, and the global router stopped on a segmentation fault in findNets.
proc route_changed_nets { nets drc_report } {
  set block [ord::get_db_block]
  set unique {}
  foreach net $nets {
    dict set unique [$net getName] $net
  }
  set nets [dict values $unique]
  set names {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set names [$net getName] 1
  }

  set kept {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $names [$net getName]]} {
      dict set kept [$net getName] [wire_signature $net]
    }
  }
  puts "Changed nets: [dict size $names] to route, [dict size $kept] keep their wires"
  if {[dict size $names] == 0} {
    return
  }

  # GLOBAL ROUTE
  # Only the changed nets get new guides. The other nets' wires are obstructions to the global
  # router, and their own guides stay in the database for the detailed router. Pin access is
  # computed again first, for the cells as they now stand: without it, the detailed router's
  # first pass left 423 violations where it left 2 with it, and a later pass stopped on DRT-1231
  # at an unchanged flop's scan input (run slice48j, first repair round).
  foreach net $nets {
    grt::add_net_to_route $net
  }
  pin_access
  global_route -allow_congestion

  # DETAILED ROUTE
  # The router keeps every net that it reads with wires (its first three passes route only the
  # others) and afterwards rips up only nets near a violation, except on passes 17, 25, 33 and
  # later, which rip up every net of each window again. The pass limit stays below 17, so that
  # the block is never routed anew.
  # A pass can stop on DRT-1231, a pin without an access point, at a cell that kept its place and
  # nets (ECO 1 on slice48j, first repair round: root_pending_node[28]/SI, with and without the
  # neighbours' nets). The pins are read from the session's log, their cells' nets lose their wires
  # too, and the route runs again, at most twice more.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1} message]} {
      break
    }
    set pins [access_point_failures]
    if {$attempt > 2 || [llength $pins] == 0} {
      error $message
    }
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "$message; pin $pin not found"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $names [$net getName]]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set names [$net getName] 1
        dict unset kept [$net getName]
        grt::add_net_to_route $net
      }
    }
    puts "Route attempt $attempt stopped at [llength $pins] pins without access: $pins; their cells' nets are routed again"
    pin_access
    global_route -allow_congestion
  }

  set touched 0
  dict for {name signature} $kept {
    if {[wire_signature [$block findNet $name]] ne $signature} {
      incr touched
    }
  }
  set violations [drt::detailed_route_num_drvs]
  puts "Changed nets: [dict size $names] routed, $touched other nets rerouted, $violations violations"

  if {$violations > 0} {
    error "incremental route left $violations violations, see $drc_report"
  }
  if {![design_is_routed]} {
    error "incremental route left unrouted nets"
  }
}
