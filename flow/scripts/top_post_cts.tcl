# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TRE_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
