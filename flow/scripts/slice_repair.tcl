source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Repair works on the extracted parasitics. New nets carry none until they are routed, which
# the setup margin allows for.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_repair.spef
read_spef $::env(RESULTS_DIR)/5_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# STARTING CELLS
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# REPAIR
# Rebuffering a routed net needs its global route, which the incremental router does not keep for
# every net (RSZ-0074), so setup is repaired by sizes, threshold voltages and pin swaps only.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_last_gasp
# Hold is repaired to a small margin only, since every buffer on a routed block needs new routing.
repair_timing -hold -hold_margin 3

# PLACEMENT
# Cells that repair left alone are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net keeps its routing unless one of its cells is new, resized or moved. Old wires on a moved or
# resized pin would leave the router with opens and shorts it does not attempt to rip up. Repair
# already drops the wires of the nets it edits, so this catches the nets of cells that legalization
# moved.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "Routed repair: [llength $locked] cells locked, [dict size $changed_nets] nets changed, $rerouted wires removed"

# ROUTING
# The new nets' global routes may cross full edges, which the detailed router resolves.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_repair_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "routed repair left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
