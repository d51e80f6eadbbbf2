set verdict "CLOCK INSERTION"
set max_leaf_sinks 100

proc arrival_summary {name pins} {
  set values {}
  set missing 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match "*INF*" $arrival]} {
      incr missing
      continue
    }
    lappend values $arrival
  }
  if {$missing > 0} {
    error "$missing of [llength $pins] $name clock pins have no clock arrival"
  }
  if {![llength $values]} {
    error "no $name clock pins found"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $mean $low $high [expr {$high - $low}]]
  return $mean
}

# Ports reach their registers through port and hold buffers only, so the walk passes buffers and
# inverters and stops at anything else.
proc port_registers {net direction register_array} {
  upvar $register_array is_register
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$direction eq "input"} {
      set pins [get_pins -quiet -of_objects $net -filter "direction==input"]
    } else {
      set pins [get_pins -quiet -of_objects $net -filter "direction==output"]
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[info exists is_register($name)]} {
        lappend found $name
      } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        if {$direction eq "input"} {
          set next [get_pins -of_objects $cell -filter "direction==output"]
        } else {
          set next [get_pins -of_objects $cell -filter "direction==input"]
        }
        lappend nets {*}[get_nets -quiet -of_objects $next]
      }
    }
  }
  return $found
}

if {[catch {
  foreach name {CLOCK_DB CLOCK_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      error "$name is not set or names no file"
    }
  }
  source [file join [file dirname [info script]] corner_libs.tcl]
  read_corner_libs SS
  read_db $::env(CLOCK_DB)

  # parasitics
  if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file isfile $::env(CLOCK_SPEF)]} {
      error "$::env(CLOCK_SPEF) not found"
    }
    read_spef $::env(CLOCK_SPEF)
  } else {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source [file join [file dirname [info script]] .. flow scripts parasitics.tcl]
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]

  # Insertion delay is reported without the sign-off derates, as the tree was planned.
  unset_timing_derate
  if {![info exists ::env(CLOCK_SPEF)]} {
    estimate_parasitics -placement
  }

  # groups
  set register_cells [concat [get_cells -hierarchical -filter "ref_name=~SDF*"] [get_cells -hierarchical -filter "ref_name=~DFF*"]]
  set registers [get_pins -of_objects $register_cells -filter "is_clock"]
  foreach cell $register_cells {
    set is_register([get_full_name $cell]) 1
  }
  set port_cells {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|scan_)} [get_name $port]]} {
      lappend port_cells {*}[port_registers [get_nets [get_name $port]] input is_register]
    }
  }
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} {
      lappend port_cells {*}[port_registers [get_nets [get_name $port]] output is_register]
    }
  }
  set port_registers [get_pins -of_objects [get_cells [lsort -unique $port_cells]] -filter "is_clock"]
  set macros [concat [get_cells -hierarchical -filter "ref_name=~fakeregfile*"] [get_cells -hierarchical -filter "ref_name=~tre_*"]]
  set macro_clocks {}
  if {[llength $macros]} {
    set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name=~*clk*"]
  }

  puts [format "%-22s %6s %8s %8s %8s %8s" "clock pins (ps, SS)" pins mean min max spread]
  set register_mean [arrival_summary registers $registers]
  set port_mean [arrival_summary "port registers" $port_registers]
  if {[llength $macro_clocks]} {
    set macro_mean [arrival_summary "macro clock pins" $macro_clocks]
    puts [format "macro clock pins lead the registers by %.1f ps" [expr {$register_mean - $macro_mean}]]
  }

  # A built tree leaves no leaf net with more than a few dozen registers.
  set largest 0
  foreach net [get_nets -of_objects $registers] {
    set sinks [llength [get_pins -quiet -of_objects $net -filter "is_clock"]]
    if {$sinks > $largest} {
      set largest $sinks
      set largest_net [get_full_name $net]
    }
  }
  puts "largest clock leaf: $largest register clock pins on $largest_net"
  if {$largest > $max_leaf_sinks} {
    error "clock net $largest_net drives $largest register clock pins, so the database has no clock tree"
  }
} message]} {
  puts "FAIL $message"
  puts "$verdict FAIL"
  exit 1
}
puts "$verdict PASS"
exit 0
