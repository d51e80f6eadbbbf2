# PORT REGISTER RETAP
# The registers behind the ports are held near their own mean clock arrival: a port register far
# from it is moved onto a nearby leaf of the same clock source whose arrival is nearer, on placement
# estimates. Sign-off measures them against the mean of all the clock's registers instead, from
# which the port budgets count ("signoff help timing", clocks). The slice's port registers ended
# within 30.6 ps of that mean (run slice48j); the top's own mean lay about 50 ps after it (run top_5),
# and the top's routed repair brings the port leaves to it (flow/scripts/routed_clock_repair.tcl).
# TRE_PORT_REGISTERS names the ports (a regular expression), and the caller has the clocks
# propagated. On placement, two passes run, with the changed leaves estimated again between them.
# On a routed database the caller has read the extracted parasitics and sets
# port_register_routed, so that one pass runs on them and nothing is estimated.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(TRE_SCRIPTS)/port_registers.tcl

proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list $net $driver $x $y [clock_source $net]]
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
  set target [expr {$total / [llength $arrivals]}]
  puts [format "port registers, pass %d: %d registers, %.1f to %.1f ps, mean %.1f ps" $pass \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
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
