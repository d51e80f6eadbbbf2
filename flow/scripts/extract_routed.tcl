# The first repair round reads the router's own result and every later one the round before.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(TRE_REPAIR_ROUND) == 1 && !([info exists ::env(TRE_REPAIR_ECO)] && $::env(TRE_REPAIR_ECO) == 1)} {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair_in.spef
