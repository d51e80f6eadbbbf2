source $::env(SCRIPTS_DIR)/load.tcl

# One corner to a session, because with several corners loaded every view takes the slow
# clock-to-output. The constraints are read without a driving cell, whose delay the view writer
# would add to every arc.
set view_corner $::env(TRE_VIEW_CORNER)
set ::env(TRE_TIMING_VIEW) 1
set ::env(CORNERS) $view_corner

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 970 "no extracted parasitics in $spef"
}
read_spef $spef

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(TRE_VIEWS)
write_timing_model -scene $view_corner $::env(TRE_VIEWS)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TRE_VIEWS)/$::env(DESIGN_NAME).lef
}
