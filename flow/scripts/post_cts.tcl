# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TRE_SDC)

# BANK CLOCKS
source $::env(TRE_SCRIPTS)/bank_clocks.tcl

# SCAN PORTS AND CLOCK LEAVES
# Placement estimates read clock leaves about 15 ps faster than extraction does, so the limit here
# is lower than the registers' 60 ps at TT by that much and more.
estimate_parasitics -placement
source $::env(TRE_SCRIPTS)/scan_port_buffers.tcl
set slew_limit_ps 40.0
source $::env(TRE_SCRIPTS)/clock_leaf_split.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
