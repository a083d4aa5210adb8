source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# ANCHORS
# The band and capture flops were fixed for global placement only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[string match TAP* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus PLACED
}

# The DEF and the netlist are written first, so that a failed check can be looked into with the open
# tools. The netlist, with its chains, is the one that the equivalence check takes.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

# CONSTRAINTS
# An endpoint that no constraint reaches stops the flow.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set text [read $stream]
close $stream
if {[string trim $text] ne ""} {
  error "global_place_done.tcl: unconstrained endpoints, see $report"
}

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_3_worst_paths.rpt
