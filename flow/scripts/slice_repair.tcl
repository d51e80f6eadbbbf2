source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Repair works on the extracted parasitics. New nets carry none until they are routed, which
# the setup margin allows for.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_repair.spef
read_spef $::env(RESULTS_DIR)/5_repair.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 5

remove_fillers
global_route -start_incremental

# SCAN PORT BUFFERS
# Chains are stitched after the ports were buffered, so some scan ports meet a flop directly.
set port_buffer BUFx4_ASAP7_75t_R
set added 0
set block [ord::get_db_block]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set net [get_nets [[[$block findBTerm [get_name $port]] getNet] getName]]
  if {[get_property $port direction] eq "input"} {
    set neighbours [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set neighbours [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $neighbours] == 1} {
    set cell [get_cells -of_objects [lindex $neighbours 0]]
    if {[string match BUF* [get_property $cell ref_name]]} {
      continue
    }
  }
  set name [string map {[ _ ] {}} [get_name $port]]
  insert_buffer -buffer_cell $port_buffer -net [get_name $net] -buffer_name repair_${name}_buffer \
    -net_name repair_${name}
  incr added
}
puts "Scan port buffers added: $added"

# CLOCK LEAF SLEW
# The tree builder keeps clock slew under Liberty's limit, far above the sharp edges that the
# registers need (60 ps at TT). A leaf net that is too slow at SS has its farther half of loads
# moved behind a buffer of their own, placed at their centre.
set leaf_buffer BUFx12_ASAP7_75t_L
set slew_limit_ps 55.0
set split 0
foreach net [get_nets -hierarchical *] {
  set odb_net [sta::sta_to_db_net $net]
  if {$odb_net eq "NULL" || [$odb_net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] < 4 || [llength $driver] != 1} {
    continue
  }
  set worst 0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst <= $slew_limit_ps} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  set ranked {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  set far_pins {}
  foreach entry $far {
    lappend far_pins [lindex $entry 1]
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set micron [$block getDbUnitsPerMicron]
  set centre [list [expr {$sum_x / [llength $far] / double($micron)}] [expr {$sum_y / [llength $far] / double($micron)}]]
  insert_buffer -buffer_cell $leaf_buffer -net [get_name $net] -load_pins $far_pins -location $centre \
    -buffer_name repair_clock_split_$split -net_name repair_clock_split_$split
  puts [format "Clock net %s: %.1f ps at SS, %d of %d loads moved" [get_name $net] $worst [llength $far] \
    [llength $loads]]
  incr split
}
puts "Clock leaf nets split: $split"

# REPAIR
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_repair_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "routed repair left unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
