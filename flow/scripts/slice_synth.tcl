# HEAP SIFT STEPS
# Each heap level, and the root's key compare, is mapped as a module of its own. Flat, the mapper
# sees the banks' read data arrive at time zero, so it trades the sift step's depth for area and
# the step loses its setup margin. Alone, the sift step is the module's critical path.
set sift_modules [list {tre_heap_compare$tre_slice.u_heap_engine.u_root_compare}]
foreach level {1 2 3} {
  lappend sift_modules "tre_heap_level\$tre_slice.u_heap_engine.g_level\[$level\].u_level"
}
set ::env(SYNTH_KEEP_MODULES) $sift_modules

source $::env(SCRIPTS_DIR)/synth.tcl

# FLAT NETLIST
# Once mapped, the kept modules are flattened again, so that every register keeps the same
# dotted name as in a flat synthesis and in the RTL.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
