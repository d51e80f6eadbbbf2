# NETLIST EDITS
# Every existing signal is named by the cell pin that drives it, since the nets of the routed database
# have no names from the RTL. A driver that was spliced still names its old net, which the new cell drives.
# A clock leaf or scan net is named by a pin of a register that it reaches (net_of), so that it is
# taken from the routed database.
set ::eco_spliced {}
set ::eco_cells {}

proc eco_net { ref } {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    net {
      set name [lindex $ref 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      lassign $ref kind inst pin
      if {[dict exists $::eco_spliced "$inst/$pin"]} {
        return [dict get $::eco_spliced "$inst/$pin"]
      }
      return [eco_iterm $inst $pin getNet]
    }
    spliced {
      lassign $ref kind inst pin
      return [dict get $::eco_spliced "$inst/$pin"]
    }
    net_of {
      lassign $ref kind inst pin
      return [eco_iterm $inst $pin getNet]
    }
  }
  error "unknown signal reference $ref"
}

# The database keeps the brackets of register names escaped.
proc eco_find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_iterm { inst_name pin {action ""} } {
  set inst [eco_find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "cell $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$action eq ""} {
    return $iterm
  }
  set net [$iterm $action]
  if {$net eq "NULL"} {
    error "pin $inst_name/$pin is not connected"
  }
  return $net
}

# The driver moves to a new net, and the old net with its loads waits for the new cell.
proc eco_splice { inst pin new_name } {
  set iterm [eco_iterm $inst $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net [list net $new_name]]
  dict set ::eco_spliced "$inst/$pin" $old
}

proc eco_cell { name master_name connections } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name not found"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [eco_net $ref]
  }
  lappend ::eco_cells $inst
  return $inst
}

# The new cell drives the net of the old one, which is removed.
proc eco_substitute { inst pin name master_name connections } {
  set net [eco_iterm $inst $pin getNet]
  odb::dbInst_destroy [eco_find_inst $inst]
  eco_cell $name $master_name [concat $connections [list Y [list net [$net getName]]]]
}

# With a driver given, the pin must still read that driver's signal, directly or through buffers that
# the flow inserted, since a repair may have swapped like pins.
proc eco_rewire { inst pin ref {old ""} } {
  set iterm [eco_iterm $inst $pin]
  if {$old ne ""} {
    set expected [eco_net $old]
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne $expected} {
      set source ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set source [$candidate getInst]
        }
      }
      if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
        error "pin $inst/$pin does not read [lindex $old 1]/[lindex $old 2]"
      }
      set net [[$source findITerm A] getNet]
    }
  }
  $iterm disconnect
  $iterm connect [eco_net $ref]
}

# PLACEMENT OF NEW CELLS
# A new cell starts at the mean of the cells that it connects to, on nets of at most 24 pins, and the
# fillers beside it in its own row and the rows above and below are removed, so that legalization
# finds room there.
proc eco_place_new_cells { window_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set new {}
  foreach inst $::eco_cells {
    dict set new [$inst getName] 1
  }
  set pending $::eco_cells
  for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
    set later {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        if {[llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $new [$peer getName]] && ![$peer isPlaced]} {
            continue
          }
          set box [$peer getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} {
        lappend later $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set pending $later
  }
  if {[llength $pending] > 0} {
    error "[llength $pending] new cells have no placed neighbour"
  }

  set half [expr {round($window_um * $dbu / 2.0)}]
  set removed 0
  foreach inst $::eco_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $half}]
    set x1 [expr {[$box xMax] + $half}]
    set y0 [expr {[$box yMin] - [$box getDY]}]
    set y1 [expr {[$box yMax] + [$box getDY]}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set b [$other getBBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        odb::dbInst_destroy $other
        incr removed
      }
    }
  }
  puts "ECO placement: [llength $::eco_cells] new cells, $removed fillers removed"
}

# CHANGED PATHS
# Setup and hold slack through every pin of the new cells.
proc eco_report_paths { label } {
  set setup {}
  set hold {}
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          lappend setup [get_property $pin slack_max]
          lappend hold [get_property $pin slack_min]
        }
      }
    }
  }
  eco_report_slack $label $setup $hold [llength $::eco_cells]
}

# Slack at the driver pins that the ECO splices, before and after.
proc eco_report_drivers { label drivers } {
  set setup {}
  set hold {}
  foreach {inst pin} $drivers {
    set sta_pin [get_pins -quiet "$inst/$pin"]
    if {$sta_pin ne ""} {
      lappend setup [get_property $sta_pin slack_max]
      lappend hold [get_property $sta_pin slack_min]
    }
  }
  eco_report_slack $label $setup $hold [expr {[llength $drivers] / 2}]
}

# Slack is in the library's time unit, which is the picosecond in this kit.
proc eco_report_slack { label setup hold count } {
  set setup [lsort -real [lsearch -all -inline -not -regexp $setup {INF|inf}]]
  set hold [lsort -real [lsearch -all -inline -not -regexp $hold {INF|inf}]]
  puts [format "ECO slack %s: worst setup %s ps, worst hold %s ps over %d pins" $label \
    [lindex $setup 0] [lindex $hold 0] $count]
}

# ROUTE, WRITE AND TIME
# The database is written before the closing extraction, because extraction rewrites every wire of
# the block, and a database written after it read back with 5,038 connectivity breaks in the
# slice's routed repair, which the next stage (ECO 2 on ECO 1) would meet.
proc eco_route_and_write { block state drivers } {
  place_changed_cells $block $state
  global_route -end_incremental -allow_congestion
  route_changed_nets [changed_nets $block $state] $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_eco.spef
  read_spef $::env(RESULTS_DIR)/5_5_eco.spef
  eco_report_drivers after $drivers
  eco_report_paths after
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
