set ::floorplan_checks {macros}
source $::env(PROJECT_DIR)/scripts/check_floorplan.tcl
