source $::env(TRE_SCRIPTS)/flow_checks.tcl

# Buffers from port buffering and repair join the supplies by the rules stored with the grid.
global_connect

tre_check_macros placement
tre_check_supplies placement
tre_check_grid placement
tre_check_constraints placement
