# PORT REGISTER RETAP
# The registers behind the ports are held near the mean clock arrival of all the clock's registers,
# from which the port budgets count and against which sign-off measures them ("signoff help timing",
# clocks). A port register far from it is moved onto a nearby leaf of the same clock source whose
# arrival is nearer, on placement estimates. Held to their own mean instead, the top's port
# registers ended about 50 ps after the mean of all registers (run top_5).
# TRE_PORT_REGISTERS names the ports (a regular expression), and the caller has the clocks
# propagated. On placement, two passes run, with the changed leaves estimated again between them.
# On a routed database the caller has read the extracted parasitics and sets
# port_register_routed, so that one pass runs on them and nothing is estimated.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(TRE_SCRIPTS)/port_registers.tcl
source $::env(TRE_SCRIPTS)/clock_leaves.tcl

set all_register_clocks {}
foreach cell [all_registers -clock clk_core -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[is_register $inst]} {
    lappend all_register_clocks [$inst findITerm CLK]
  }
}

set retap_um 30.0
set retapped 0
set routed [expr {[info exists port_register_routed] && $port_register_routed}]
set passes [expr {$routed ? 1 : 2}]
# Estimates gather the registers tightly. On extracted parasitics only a register that nears the
# 53.3 ps port skew is moved, so that few routed nets change.
set port_tolerance_ps [expr {$routed ? 40.0 : 15.0}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set arrivals {}
  dict for {name register} $port_registers {
    lappend arrivals [clock_arrival [$register findITerm CLK]]
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set port_mean [expr {$total / [llength $arrivals]}]
  set total 0.0
  foreach pin $all_register_clocks {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set target [expr {$total / [llength $all_register_clocks]}]
  puts [format "port registers, pass %d: %d registers, %.1f to %.1f ps, mean %.1f ps, all %d registers' mean %.1f ps" \
    $pass [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $port_mean \
    [llength $all_register_clocks] $target]
  dict for {name register} $port_registers {
    set clock_pin [$register findITerm CLK]
    set error_ps [expr {[clock_arrival $clock_pin] - $target}]
    if {abs($error_ps) <= $port_tolerance_ps} continue
    set source [clock_source [$clock_pin getNet]]
    lassign [$register getLocation] x y
    set best ""
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net driver leaf_x leaf_y leaf_source
      if {$leaf_source ne $source} continue
      if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($micron) > $retap_um} continue
      set leaf_error [expr {abs([clock_arrival $driver] + 5.0 - $target)}]
      if {$best eq "" || $leaf_error < [lindex $best 1]} {
        set best [list $net $leaf_error]
      }
    }
    if {$best eq "" || [lindex $best 1] >= abs($error_ps)} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    incr retapped
  }
  if {!$routed} {
    estimate_parasitics -placement
  }
}
if {$routed} {
  puts "port registers: $retapped moved to other leaves, to be routed and extracted again"
} else {
  set arrivals {}
  dict for {name register} $port_registers {
    lappend arrivals [clock_arrival [$register findITerm CLK]]
  }
  puts [format "port registers: %d moved to other leaves, arrivals %.1f to %.1f ps" $retapped \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
