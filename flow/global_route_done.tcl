# ROUTE GATE
# Detailed routing starts only from a global route that is nearly met. Setup worse than the floor
# stops the run here, with the global route saved for a look at its paths and congestion.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "global_route_done.tcl: worst setup slack [format %.1f $worst] ps, floor $::env(ROUTE_SETUP_FLOOR) ps"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/5_1_worst_paths.rpt
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-slow.odb
  error "global_route_done.tcl: setup misses by [format %.1f [expr {-$worst}]] ps, so detailed routing is not started"
}
