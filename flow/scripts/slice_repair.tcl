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

# SCAN PORTS AND CLOCK LEAVES
source $::env(TRE_SCRIPTS)/scan_port_buffers.tcl
set slew_limit_ps 55.0
source $::env(TRE_SCRIPTS)/clock_leaf_split.tcl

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
