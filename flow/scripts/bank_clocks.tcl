set block [ord::get_db_block]
set heap_lead_ps $::env(TRE_BANK_CLOCK_LEAD)
set context_lead_ps $::env(TRE_CONTEXT_CLOCK_LEAD)
set tolerance_ps 20.0
set reach_um 30.0
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc register_mean_arrival {block} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]} continue
    set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc bank_lead_target {bank heap_lead_ps context_lead_ps} {
  if {[string match *u_context_bank* [$bank getName]]} {
    return $context_lead_ps
  }
  return $heap_lead_ps
}

proc bank_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    lappend pins [$inst findITerm rclk] [$inst findITerm wclk]
  }
  return $pins
}

proc iterm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

estimate_parasitics -placement

# BANK GATES
# The tree builder balances each bank's clock gate as an ordinary sink, so the bank pin ends up
# later than the registers by the gate's own delay. The gates are moved onto earlier tree nets.
set gates {}
foreach bank_pin [bank_pins $block] {
  set driver [iterm_driver [$bank_pin getNet]]
  if {$driver eq "" || ![string match ICGx1_* [[[$driver getInst] getMaster] getName]]} {
    error "bank clock pin [[$bank_pin getInst] getName]/[[$bank_pin getMTerm] getName] is not driven by a clock gate"
  }
  dict set gates [$driver getInst] $bank_pin
}
set bank_count [expr {[llength [bank_pins $block]] / 2}]
if {$bank_count != 10 || [dict size $gates] != 20} {
  error "found $bank_count banks and [dict size $gates] bank clock gates, expected 10 and 20"
}

# UNGATED TREE
# Only nets reached from the clock port through buffers are candidates, so that no bank gate ends
# up behind another gate.
set root [[$block findBTerm clk_core] getNet]
set tree_nets [list $root]
set index 0
while {$index < [llength $tree_nets]} {
  set net [lindex $tree_nets $index]
  incr index
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match BUFx* [$master getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend tree_nets [$output getNet]
    }
  }
}

# Tap points are the tree's buffer pins. Their arrivals are read again before each pass, since
# every move changes the loads on the tree.
proc tree_taps {tree_nets} {
  set taps {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} continue
      if {[string match bank_clock_* [$inst getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $net $x $y [pin_arrival $iterm]]
    }
  }
  return $taps
}

# DRIVE BUFFERS
# A bank clock pin is 25 fF, which an ICGx1 drives with about 290 ps of slew at SS. Each gate
# gets a buffer of its own between it and the bank pin.
set driver_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set drivers 0
foreach bank_pin [bank_pins $block] {
  set gated_net [$bank_pin getNet]
  lassign [[iterm_driver $gated_net] getAvgXY] found x y
  set name "bank_clock_driver_$drivers"
  set driver [odb::dbInst_create $block $driver_master $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  $bank_pin disconnect
  $bank_pin connect $net
  [$driver findITerm Y] connect $net
  [$driver findITerm A] connect $gated_net
  incr drivers
}
estimate_parasitics -placement

# TAP BUFFERS
# Each bank's two gates get a buffer of their own beside them, so that the tap net carries one
# short stub instead of the gates' wires. The tap is picked twice, the second time with the
# buffer's and gates' delays as measured after the first pick.
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set start_mean_ps [register_mean_arrival $block]
set taps_per_net 2
set moved_nets {}
set buffers {}
foreach bank_pin [bank_pins $block] {
  set bank [$bank_pin getInst]
  set driver [[iterm_driver [$bank_pin getNet]] getInst]
  set gate [[iterm_driver [[$driver findITerm A] getNet]] getInst]
  set clock_pin [$gate findITerm CLK]
  if {![dict exists $buffers $bank]} {
    set old_net [$clock_pin getNet]
    set delay [expr {[pin_arrival $bank_pin] - [pin_arrival $clock_pin]}]
    lassign [$clock_pin getAvgXY] found x y
    set name "bank_clock_buffer_[dict size $buffers]"
    set buffer [odb::dbInst_create $block $tap_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $old_net
    dict set buffers $bank [list $buffer $net $delay]
  }
  lassign [dict get $buffers $bank] buffer net
  lappend moved_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
}

proc tap_choice {taps usage buffer delay target_ps reach_um dbu taps_per_net} {
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    if {[dict exists $usage $net] && [dict get $usage $net] >= $taps_per_net} continue
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance > $reach_um} continue
    set error_ps [expr {abs($arrival + $delay - $target_ps)}]
    if {$best eq "" || $error_ps < [lindex $best 1]} {
      set best [list $net $error_ps]
    }
  }
  return $best
}

# Further measured passes take in the arrivals that the moves before them changed (run slice48d
# ended 1.1 ps outside the tolerance after one pass, run slice48e 55.7 ps after two on stale taps).
foreach pass {estimate measured measured} {
  set taps [tree_taps $tree_nets]
  set usage {}
  dict for {bank entry} $buffers {
    lassign $entry buffer net delay
    set input [$buffer findITerm A]
    if {$pass eq "measured"} {
      set delay 0.0
      foreach pin_name {rclk wclk} {
        set delay [expr {max($delay, [pin_arrival [$bank findITerm $pin_name]] - [pin_arrival $input])}]
      }
    } else {
      set delay [expr {$delay + 25.0}]
    }
    set target_ps [expr {$start_mean_ps - [bank_lead_target $bank $heap_lead_ps $context_lead_ps]}]
    set best [tap_choice $taps $usage $buffer $delay $target_ps $reach_um $dbu $taps_per_net]
    if {$best eq ""} {
      error "no tree net within $reach_um um of [$buffer getName]"
    }
    dict incr usage [lindex $best 0]
    lappend moved_nets [$input getNet]
    $input disconnect
    $input connect [lindex $best 0]
  }
  estimate_parasitics -placement
  set mean_ps [register_mean_arrival $block]
  set offsets {}
  foreach bank_pin [bank_pins $block] {
    lappend offsets [expr {$mean_ps - [pin_arrival $bank_pin]}]
  }
  puts [format "Bank clocks, %s pass: banks %.1f to %.1f ps ahead" $pass \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# UNUSED BRANCHES
# Buffers that fed only bank gates are left without loads and are removed up to the trunk.
set removed 0
while {[llength $moved_nets] > 0} {
  set net [lindex $moved_nets 0]
  set moved_nets [lrange $moved_nets 1 end]
  if {[lsearch -exact $tree_nets $net] < 0 || $net eq $root} continue
  if {[llength [$net getITerms]] != 1} continue
  if {[iterm_driver $net] eq ""} continue
  set buffer [[iterm_driver $net] getInst]
  set upstream [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend moved_nets $upstream
  incr removed
}

# DELAY BUFFERS
# Where every tap within reach is early, buffers go in series ahead of the bank's tap buffer (run
# slice48e left one level-1 bank 55 ps early after three passes).
proc bank_lead {block bank} {
  set mean_ps [register_mean_arrival $block]
  set lead 0.0
  foreach pin_name {rclk wclk} {
    set lead [expr {max($lead, $mean_ps - [pin_arrival [$bank findITerm $pin_name]])}]
  }
  return $lead
}

set delay_buffers 0
dict for {bank entry} $buffers {
  set buffer [lindex $entry 0]
  for {set added 0} {$added < 6} {incr added} {
    if {[bank_lead $block $bank] - [bank_lead_target $bank $heap_lead_ps $context_lead_ps] <= $tolerance_ps / 2} break
    set input [$buffer findITerm A]
    set tap_net [$input getNet]
    lassign [$input getAvgXY] found x y
    set name "bank_clock_delay_$delay_buffers"
    set delay_buffer [odb::dbInst_create $block $tap_master $name]
    $delay_buffer setLocation $x $y
    $delay_buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$delay_buffer findITerm A] connect $tap_net
    [$delay_buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    incr delay_buffers
    estimate_parasitics -placement
  }
}
puts "Bank clocks: $delay_buffers delay buffers"

# RESULT
estimate_parasitics -placement
set mean_ps [register_mean_arrival $block]
set offsets {}
set errors {}
foreach bank_pin [bank_pins $block] {
  set offset [expr {$mean_ps - [pin_arrival $bank_pin]}]
  lappend offsets $offset
  lappend errors [expr {$offset - [bank_lead_target [$bank_pin getInst] $heap_lead_ps $context_lead_ps]}]
}
set earliest [tcl::mathfunc::max {*}$offsets]
set latest [tcl::mathfunc::min {*}$offsets]
puts [format "Bank clocks: register mean %.1f ps, banks %.1f to %.1f ps ahead, %d tree buffers removed" \
  $mean_ps $latest $earliest $removed]
foreach bank_pin [bank_pins $block] offset $offsets error_ps $errors {
  if {abs($error_ps) > $tolerance_ps} {
    set driver [[iterm_driver [$bank_pin getNet]] getInst]
    set gate [[iterm_driver [[$driver findITerm A] getNet]] getInst]
    puts [format "Bank clock pin %s/%s: %.1f ps ahead, gate %s clock at %.1f ps" [[$bank_pin getInst] getName] \
      [[$bank_pin getMTerm] getName] $offset [$gate getName] [pin_arrival [$gate findITerm CLK]]]
  }
}
set worst_error [tcl::mathfunc::max {*}[lmap error_ps $errors {expr {abs($error_ps)}}]]
if {$worst_error > $tolerance_ps} {
  error [format "bank clocks are up to %.1f ps off their leads (%.1f ps heap, %.1f ps context), outside %.1f ps" \
    $worst_error $heap_lead_ps $context_lead_ps $tolerance_ps]
}
