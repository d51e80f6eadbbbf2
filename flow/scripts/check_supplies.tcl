source $::env(TRE_SCRIPTS)/flow_checks.tcl

tre_check_supplies power_grid
tre_check_grid power_grid -floorplanning
