# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TRE_SDC)

# BANK CLOCKS
source $::env(TRE_SCRIPTS)/bank_clocks.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
