# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TRE_SDC)

# BANK CLOCKS
source $::env(TRE_SCRIPTS)/bank_clocks.tcl

# SCAN PORTS AND CLOCK LEAVES
# Placement estimates read clock leaves faster than extraction does, by about 15 ps and on some
# leaves by 50 ps (13 leaves at up to 92.8 ps at TT in run slice48f, after a 40 ps limit here).
estimate_parasitics -placement
source $::env(TRE_SCRIPTS)/scan_port_buffers.tcl
set slew_limit_ps 30.0
source $::env(TRE_SCRIPTS)/clock_leaf_split.tcl

# REPAIR
# Hold repair on the scan inputs needs about 8,200 buffers, past the default cap of 20% of the
# instances (run slice48g stopped there).
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
