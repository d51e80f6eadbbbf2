# CONSTRAINTS
proc tre_check_constraints {stage} {
  set report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    utl::error FLW 901 "check_setup after $stage is not clean, see $report"
  }
  puts "check_setup after $stage: clean"
}

# SUPPLIES
proc tre_check_supplies {stage} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 902 "$open supply pins are unconnected after $stage"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      utl::error FLW 903 "supply net $net is missing after $stage"
    }
  }
  puts "supply pins after $stage: all connected"
}

# Every instance must reach the straps through metal. Before placement only fixed instances are
# judged, because tie cells from the floorplan stay at their first position until legalized.
proc tre_check_grid {stage args} {
  foreach net {VDD VSS} {
    set errors $::env(REPORTS_DIR)/${stage}_grid_${net}.rpt
    file delete -force $errors
    check_power_grid -net $net -error_file $errors {*}$args
    if {[file exists $errors] && [file size $errors] > 0} {
      utl::error FLW 904 "$net grid has unconnected shapes or instances after $stage, see $errors"
    }
  }
  puts "power grid after $stage: connected"
}

# MACROS
proc tre_check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name has orientation [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 905 "$faults macro placement faults after $stage"
  }
  puts "macros after $stage: [llength $macros] placed legally"
}
