# CLOCK PIN SLEW ON A ROUTED LEVEL
# Sign-off allows 60 ps of clock slew at TT at every register. In run slice50 one flop of a flow
# register leaf sat 16 um past the leaf's other loads and reached 80.4 ps at TT after the repair
# rounds had met timing, which do not judge clock pins. This stage reads the last round's
# database and extraction, moves each register whose clock pin passes the limit onto the nearest
# leaf of the same clock gate within 12 um whose arrival is within 10 ps of its own, or else
# buffers the pin halfway to its leaf's driver, and routes the changed nets. The session has SS
# and FF only. The pins read a few ps slower at SS than at TT, so the limit is taken at SS.
# The top runs the stage after its hold rounds (flow/rules.mk, top-repair): run top_8 left 5 register
# clock pins over the limit at TT, worst 164.4 ps (runs/top_route_8.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
remove_fillers
source $::env(TRE_SCRIPTS)/route_changed_nets.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_repair.spef
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(TRE_SCRIPTS)/port_registers.tcl
source $::env(TRE_SCRIPTS)/clock_leaves.tcl

proc clock_pin_slew {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

proc clock_source_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc slow_register_pins {block limit_ps} {
  set slow {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    if {[clock_pin_slew $clock_pin] > $limit_ps} {
      lappend slow $clock_pin
    }
  }
  return $slow
}

set slew_limit_ps 55.0
set arrival_tolerance_ps 10.0
set reach_um 12.0
set state [cell_state $block]
global_route -start_incremental

# MOVES
set old_nets {}
set moved 0
set buffered 0
foreach clock_pin [slow_register_pins $block $slew_limit_ps] {
  set register [$clock_pin getInst]
  set slew [clock_pin_slew $clock_pin]
  set arrival [clock_arrival $clock_pin]
  set source [clock_source [$clock_pin getNet]]
  lassign [$register getLocation] x y
  lappend old_nets [$clock_pin getNet]
  set best ""
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net driver leaf_x leaf_y leaf_source
    if {$leaf_source ne $source || $net eq [$clock_pin getNet]} continue
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($micron)}]
    if {$distance > $reach_um} continue
    if {abs([clock_arrival $driver] + 5.0 - $arrival) > $arrival_tolerance_ps} continue
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    incr moved
    puts [format "Clock pin %s/CLK: %.1f ps at SS, moved to %s (%.1f um)" [$register getName] $slew \
      [[lindex $best 0] getName] [lindex $best 1]]
    continue
  }
  # The buffer's net must not share the buffer's name,
  # since the parasitics file then reads the net's nodes as the buffer's pins, and sign-off found
  # the net without parasitics (run slice50).
  set name clock_pin_buffer_$buffered
  lassign [[clock_source_driver [$clock_pin getNet]] getAvgXY] found driver_x driver_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set buffer_net [odb::dbNet_create $block ${name}_clk]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
  puts [format "Clock pin %s/CLK: %.1f ps at SS, buffered by %s" [$register getName] $slew $name]
}
puts "Slow register clock pins: $moved moved, $buffered buffered"

# ROUTE
# A moved pin leaves a branch of its old leaf's wire behind, so the old leaf nets are routed again too.
place_changed_cells $block $state
set changed [concat [changed_nets $block $state] $old_nets]
global_route -end_incremental -allow_congestion
route_changed_nets $changed $::env(REPORTS_DIR)/5_4_clock_drc.rpt

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# TIMING AFTER THE STAGE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
read_spef $::env(RESULTS_DIR)/5_4_repair.spef
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slow [llength [slow_register_pins $block $slew_limit_ps]]
puts [format "Clock pin stage: setup %.1f ps, hold %.1f ps, %d register clock pins over %.0f ps at SS" \
  $setup_slack $hold_slack $slow $slew_limit_ps]
if {$setup_slack < 0 || $hold_slack < 0 || $slow > 0} {
  error "the clock pin stage left setup $setup_slack ps, hold $hold_slack ps, $slow slow clock pins"
}
