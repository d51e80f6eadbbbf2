# Each round is a session of its own, because a second repair in the session of a detailed route
# crashed in the router's pin access update (segmentation fault in updateDirtyPAData). The first
# round reads the router's own result and every later one the result of the round before. A check
# of the routing as read, before repair, held a second copy of the router's data and took the
# session past the machine's 47 GB (run slice48h, round 2), so the router's own first pass
# judges the routing as read.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(TRE_REPAIR_ROUND)
# After an ECO (TRE_REPAIR_ECO=1), every round reads the ECO stage's routed database or the round
# before, keeps the clock tree's sinks where they are, and swaps no pins, since the ECO's scripts
# name the base cells' input pins that they rewire.
set eco [expr {[info exists ::env(TRE_REPAIR_ECO)] && $::env(TRE_REPAIR_ECO) == 1}]
# With TRE_REPAIR_TOP, the rounds repair the top (see PORT REGISTERS).
set top_level [expr {[info exists ::env(TRE_REPAIR_TOP)] && $::env(TRE_REPAIR_TOP) == 1}]
if {$round == 1 && !$eco} {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
remove_fillers
source $::env(TRE_SCRIPTS)/route_changed_nets.tcl
# The flow's own stages set the cells that the flow leaves out; a script of its own must too. Without
# it, hold repair chose HB4xp67 delay cells (597 of them in run slice48j), whose 600 ps at SS grows
# with the input slew that the top gives a slice pin: flat timing found 633 ps on one of them behind
# slice 3's dsp_data[54], where the slice's view, written without a driving cell, had far less
# (runs/top_route_5.rst).
set_dont_use $::env(DONT_USE_CELLS)

# Drivers of the signal nets on which some load's slew passes limit_ps, on the parasitics loaded.
# With cells_only set, only the kit's cells' pins count: at the top, every load over the limit
# after the first round of run top_9 was a slice input pin, whose Liberty sets no slew limit, and a
# buffer put beside a BUFx16f driver of such a net took setup from +28.6 ps to -109.5 ps at SS.
proc slow_drivers {limit_ps {cells_only 0}} {
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    if {$cells_only && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}

# Slice input pins on signal nets whose slew passes limit_ps, on the parasitics loaded, as odb
# pins. The slice's Liberty sets no slew limit on them.
proc slow_slice_pins {limit_ps} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $limit_ps} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Swaps a cell for the smallest size of its function and threshold with at least twice its drive,
# or the strongest there is. Sizes that the flow leaves out (x1p, xp) never match.
proc stronger_driver {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> function size fast flavour]} {
    return 0
  }
  set best ""
  set strongest ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> f s x v]} continue
      if {$f ne $function || $x ne $fast || $v ne $flavour || $s <= $size} continue
      if {$s >= 2 * $size && ($best eq "" || $s < [lindex $best 1])} {
        set best [list $master $s]
      }
      if {$strongest eq "" || $s > [lindex $strongest 1]} {
        set strongest [list $master $s]
      }
    }
  }
  if {$best eq ""} {
    set best $strongest
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster [lindex $best 0]
  return 1
}

# The kit's cells' input pins on a cell's output nets whose slew passes limit_ps, on the parasitics
# loaded, as odb pins.
proc slow_loads {inst limit_ps} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set slew [get_property [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
                  slew_max]
      if {$slew ne "" && $slew > $limit_ps} {
        lappend pins $load
      }
    }
  }
  return $pins
}

# Puts a buffer of four times the smallest drive beside a cell, driving all of its output's loads.
proc driver_buffer {inst name} {
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[$inst findITerm [get_property $output lib_pin_name]] getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_out
}

# Puts a repeater halfway along a long net to one of its loads, on an L from the driver, first
# along the driver's row and then along the load's column, and moves the load onto the repeater's
# output. Detailed placement takes the repeater to the nearest free site. The resizer inserts it,
# so that the two nets it changes are estimated from their placement (see PARASITICS); a repeater
# made with the database's own calls left them without wires in the round's timing.
proc pin_repeater {block pin name} {
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_x [$box xCenter]
    set driver_y [$box yCenter]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set across [expr {abs($pin_x - $driver_x)}]
  set half [expr {($across + abs($pin_y - $driver_y)) / 2}]
  if {$half <= $across} {
    set x [expr {$driver_x + ($pin_x > $driver_x ? $half : -$half)}]
    set y $driver_y
  } else {
    set x $pin_x
    set y [expr {$driver_y + ($pin_y > $driver_y ? 1 : -1) * ($half - $across)}]
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
    -load_pins [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
    -buffer_name $name -net_name ${name}_out
}

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routing is extracted in a session of its own (flow/scripts/extract_routed.tcl). Extraction
# rewrites every wire of the block in its own order, and a database written after it read back
# with 5,038 connectivity breaks and crashed the detailed router (run slice48h, round 2). Nets
# that repair changes are estimated from their new global routes until they are routed, which
# the margins allow for.
read_spef $::env(RESULTS_DIR)/5_4_repair_in.spef
# The port budgets count from the port registers' mean clock arrival, which is taken again on the
# extracted parasitics, as sign-off takes it. Taken before them, the repair met hold at the
# dsp_data inputs where sign-off missed it by 20.0 ps at SS on 23 endpoints (run slice48j).
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Without a source of estimates, a net that the round makes or changes has no wire at all in the
# round's timing (EST-0027, "no estimated parasitics"). At the top that hid the wires of the
# repeaters and hold buffers on long nets into slices: run top_13's first round met hold and kept
# +29.4 ps of setup on that view, and after its route setup was -84.2 ps at slice 0's scan_in[3],
# whose hold it had repaired (runs/top_route_13.rst). A repeater put on the worst net of its second
# round read -24.5 ps there with no wire and -88.0 ps on its placement estimate. So at the top the
# changed nets are estimated from their placement, at the signal wire's mean resistance and
# capacitance of flow/scripts/parasitics.tcl, while the others keep their extraction.
if {$top_level} {
  est::set_parasitics_src placement
}

# REPAIR
# Repair judges a changed net on its new global route. The detailed routes of 2,238 changed nets
# took 30 ps of setup and 11 ps of hold from what repair had reached (run slice48h, +20.3 ps
# before and -9.9 ps after routing), and a further round repairs what remains with far fewer
# changes.
# In later rounds the few changed nets' detailed routes still took 16 to 22 ps of setup from what
# repair had reached on estimates (run slice_clean1, rounds 3 and 4: +7.0 to -9.4 ps and +10.1 to
# -12.3 ps), so the setup margin stays at 20 ps.
if {$round == 1} {
  set setup_margin 20
  set hold_margin 10
} else {
  set setup_margin 20
  set hold_margin 5
}
set state [cell_state $block]

# The global router must hold the design before repair edits it. A pin swap on a routed database
# otherwise ends in a segmentation fault in the router's dirty-net callback.
global_route -start_incremental

# PORT REGISTERS
# Placement estimates read the clock's leaf nets, routed mostly on M2 and M3, at M5's resistance.
# Two port registers, among them the first flop of a chain, ended 62.6 ps after the port
# registers' mean at SS against 53.3 ps (run slice48i), where the estimates had them within 10 ps.
# On the extracted parasitics, a port register near the limit moves to a nearby leaf nearer the
# mean.
# With TRE_REPAIR_TOP (the top), the rounds repair hold, routed slew and the nets into slice pins,
# and setup by sizing alone: sign-off of run top_8 passed setup, port skew and electrical, and
# missed hold by 9.7 ps at FF on 32 endpoints, while an earlier form of the rounds for the top,
# with port register retapping, clock net splitting and setup repair with placement estimates for
# slew, had left it worse than it found it (run top_6, runs/top_route_6.rst).
if {!$eco && !$top_level} {
  set port_register_routed 1
  source $::env(TRE_SCRIPTS)/port_register_retap.tcl
}

# SLEW ON THE ROUTED NETS
# Repair judges slew on placement estimates. A net of 12 loads across 40 um, routed on M2 and M3,
# reached 369.8 ps at SS against the kit's 320 ps (run slice48i), where its estimate stayed under
# the repair's margin. A net whose extracted slew passes the limit less 10% gets the smallest
# size of its driver's function and threshold that drives at least twice as strongly, or else the
# strongest one. On the slice, a driver that has no stronger size gets a buffer beside it.
# At the top such a driver is a BUFx16f on a long net, and a buffer beside it makes the net slower:
# in run top_13 round 2 put a BUFx4 beside the BUFx16f that drives a long net of the engine's
# scan_en tree, and the BUFx4 reached the next buffer with 374.0 ps of slew and 121.7 ps of wire,
# taking setup at slice 3's scan_en pin to -151.2 ps at SS (runs/top_route_13.rst). So at the top
# each slow load of such a driver gets a repeater halfway along the net, as a slow slice input
# pin does (see below).
set slew_limit_ps 320.0
set slew_target_ps [expr {0.9 * $slew_limit_ps}]
set resized 0
set buffered 0
set load_repeaters 0
foreach driver [slow_drivers $slew_target_ps $top_level] {
  if {[stronger_driver $driver]} {
    incr resized
  } elseif {$top_level} {
    foreach pin [slow_loads $driver $slew_target_ps] {
      pin_repeater $block $pin repair_${round}_slew_$load_repeaters
      incr load_repeaters
    }
  } else {
    driver_buffer $driver repair_${round}_slew_$buffered
    incr buffered
  }
}
puts "Drivers of slow routed nets: $resized resized, $buffered buffered, $load_repeaters loads\
  given a repeater"

# LONG NETS INTO SLICE PINS
# In run top_9 the first round met hold and left one endpoint at
# -13.7 ps at SS, the scan_in[1] net into slice 0, with 234.9 ps of wire after a BUFx16f over about
# 280 um. A slice input pin under the setup margin whose net has one load more than 100 um from
# its driver, and whose wire takes at least 80 ps on the path, gets a repeater halfway along. An
# RC wire's delay grows with the square of its length, so a repeater halfway saves about half of
# it, and a BUFx16f repeater itself takes 22 to 44 ps at SS on these nets: in run top_13 the
# rounds put such repeaters on the scan_in[1] net into slice 0 at +6.1 ps (241.7 um) and at
# +4.0 ps (123.1 um), and after the second one setup there was -12.5 ps, with no size left to
# change on the path (runs/top_route_13.rst).
# The slice's Liberty does not model the slew at its inputs, so the top's own timing cannot see
# what a slow edge costs behind the pin. Flat timing on run top_9 found -110.7 ps at SS inside
# slice 0 behind its scan_in[3] pin, reached with 713.9 ps of slew, where the top's own timing on
# the slice's view kept +36.3 ps. On top_9's routing 187 slice input pins passed 288 ps, up to
# 862.8 ps, most of them dsp_data and age_time nets that one BUFx3 takes 250 um to four slices,
# where a stronger driver does not help (the scan_in[3] net above has a BUFx16f). Every slice
# input pin whose extracted slew passes the kit's limit less 10% therefore gets a repeater
# halfway along its net as well, one for each such pin of a net.
# Both run ahead of hold repair, which then judges the faster nets.
set repeaters 0
if {$top_level} {
  set micron [$block getDbUnitsPerMicron]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set endpoint [get_property $path_end endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm [get_property $endpoint lib_pin_name]]
    set net [$pin getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set far 0
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    foreach other [$net getBTerms] {
      set box [$other getBBox]
      set far [expr {max($far, abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y))}]
    }
    if {$far < 100 * $micron} continue
    set points [get_property $path_end points]
    set wire_ps [expr {[get_property [lindex $points end] arrival] \
                         - [get_property [lindex $points end-1] arrival]}]
    if {$wire_ps < 80} {
      puts [format "Setup %.1f ps at %s, %.1f um from its driver, %.1f ps of wire: no repeater" \
        [get_property $path_end slack] [get_full_name $endpoint] \
        [expr {$far / double($micron)}] $wire_ps]
      continue
    }
    pin_repeater $block $pin repair_${round}_repeater_$repeaters
    puts [format "Setup %.1f ps at %s, %.1f um from its driver, %.1f ps of wire: repeater\
      repair_%d_repeater_%d" [get_property $path_end slack] [get_full_name $endpoint] \
      [expr {$far / double($micron)}] $wire_ps $round $repeaters]
    incr repeaters
  }
  set slew_repeaters 0
  foreach pin [slow_slice_pins $slew_target_ps] {
    set slew [get_property [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max]
    pin_repeater $block $pin repair_${round}_repeater_$repeaters
    puts [format "Slew %.1f ps at %s/%s: repeater repair_%d_repeater_%d" $slew \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $round $repeaters]
    incr repeaters
    incr slew_repeaters
  }
  puts "Repeaters on long nets into slice pins: $repeaters, $slew_repeaters of them for slew"
}

# HOLD AND SETUP
# At the top, the constraints give each slice's clock pin 60 ps more setup and 10 ps more hold
# uncertainty, for the OCV that the slice's views leave out (constraints/tre_top.sdc, slice views).
# Flat timing of run top_10 found -18.1 ps at SS on the scan inputs of two slices, behind a net of
# four BUFx3 across the die, where the top's own timing kept +34 ps and its rounds had no setup
# to repair. There setup is repaired first, by sizing alone (see below), and hold after it, which
# keeps the setup it finds.
# The top's setup margin is 40 ps. With the uncertainty in place, flat timing of run top_11 still
# found -0.01 ps at SS on the chain hop from slice 3's scan_out[0] to a scan input inside slice 4,
# where the top's own timing had +25.6 ps after a round with a 20 ps margin: the flat path reaches
# the first top buffer on that net 51 ps later than the slice's view and the top's extraction
# have it (runs/top_route_11.rst, flat timing).
if {$top_level} {
  repair_timing -setup -setup_margin 40 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_last_gasp -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin

# The resizer rebuilds an unchanged net's global route from the guides in the database, which the
# detailed router has trimmed, and stops on RSZ-0074 ("found route to 1 pins, expected 2"). So
# setup is repaired without rebuffering or buffer removal, and slew and capacitance are judged on
# placement estimates.
# Pins are not swapped, as in the flow's own repair (SKIP_PIN_SWAP), because each swap reroutes
# a net that repair judged on its old route, and the ECO scripts name the base cells' pins.
if {!$top_level} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_last_gasp -skip_pin_swap
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10
}

# After an ECO, a resized cell keeps its place where it fits (flow/scripts/route_changed_nets.tcl).
place_changed_cells $block $state $eco
global_route -end_incremental -allow_congestion
set changed [changed_nets $block $state]
route_changed_nets $changed $::env(REPORTS_DIR)/5_4_repair_drc_$round.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas_$round.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER REPAIR
# Extracted after the database is written, so that the rewritten wires stay in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_repair.spef
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slow [llength [slow_drivers $slew_limit_ps $top_level]]
if {$top_level} {
  set slow_slice [llength [slow_slice_pins $slew_limit_ps]]
  puts "Slice input pins past $slew_limit_ps ps of slew: $slow_slice"
  incr slow $slow_slice
}
puts [format "Routed repair, round %d: setup %.1f ps, hold %.1f ps, %d nets past %.0f ps of slew" \
  $round $setup_slack $hold_slack $slow $slew_limit_ps]
# A round that changed nothing leaves the next one the same database, so the rounds stop there.
# Run top_9 ran five such rounds after its first.
set status [open $::env(RESULTS_DIR)/5_4_repair.status w]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slow == 0} {
  puts $status met
} elseif {[llength $changed] == 0} {
  puts $status unchanged
} else {
  puts $status open
}
close $status
