# CORNERS APART
# The final report reads the parasitics once. Read them for each corner, as sign-off does.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
  puts "final_timing.tcl: worst paths per group at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format summary
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/6_worst_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/6_worst_hold_$corner.rpt
}
report_clock_skew
