source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# LVT like the logic around them. The two flops take every input, their clock pins too, from a tie
# cell of their own, so they stay off the trees and the chains.
set group_cells {
  inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 ao22 AO22x1 buf BUFx2 hb0 HB1xp67 hb1 HB4xp67
  flop0 SDFHx1 flop1 SDFHx1
}

proc master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "spares.tcl: no master ${cell}_ASAP7_75t_L" }
  return $master
}

proc inputs_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { lappend pins $iterm }
  }
  return $pins
}

# SITES
# Release 1.2 held 60 groups, and the grid is topped up to as many. A site needs free rows for the
# whole group around it. The routed layout has not been drawn for DRC yet, so no window is avoided.
set masters [list TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L]
foreach {name cell} $group_cells { lappend masters ${cell}_ASAP7_75t_L }
set routed_def $::env(RESULTS_DIR)/5_2_route.def
set sites_file $::env(RESULTS_DIR)/5_3_spare_sites.tcl
write_def $routed_def
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/spare_sites.py --groups 60 --room [join $masters ,] \
  $routed_def --no-windows $sites_file $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) 2>@1]
source $sites_file

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
set routed_insts [$block getInsts]

# PLACES
# Each group starts as a block of two rows at its site, and the legalizer then takes every cell to
# the nearest free sites while the routed cells are locked.
set spare_insts {}
set spare_nets {}
set row_height [expr {round(0.27 * $dbu)}]
foreach site $spare_sites {
  lassign $site group x y reason
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set low0 [odb::dbNet_create $block spare_${group}_low0]
  set low1 [odb::dbNet_create $block spare_${group}_low1]
  lappend spare_nets $low0 $low1
  foreach {name net} [list tie0 $low0 tie1 $low1] {
    set tie [odb::dbInst_create $block [master TIELOx1] spare_${group}_$name]
    [$tie findITerm L] connect $net
    lappend spare_insts $tie
  }
  foreach {name cell} $group_cells {
    set inst [odb::dbInst_create $block [master $cell] spare_${group}_$name]
    set net [expr {[string match flop* $name] ? $low1 : $low0}]
    foreach iterm [inputs_of $inst] { $iterm connect $net }
    lappend spare_insts $inst
  }
  set members [lrange $spare_insts end-[expr {[llength $group_cells] / 2 + 1}] end]
  set row_length 0
  foreach inst $members { incr row_length [[$inst getMaster] getWidth] }
  set half [expr {$row_length / 2 / 2}]
  set offset 0
  set row 0
  foreach inst $members {
    $inst setLocation [expr {$x - $half + $offset}] [expr {$y + ($row - 1) * $row_height / 2}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    if {$offset > 2 * $half} {
      set offset 0
      incr row 2
    }
  }
}
puts "spares.tcl: [llength $spare_sites] groups, [llength $spare_insts] cells and [llength $spare_nets] tie nets added"

# LEGAL SITES
set locked {}
foreach inst $routed_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# GROUP SPREAD
set widest 0
foreach site $spare_sites {
  set group [lindex $site 0]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set widest [expr {max($widest, $spread)}]
}
puts "spares.tcl: groups legalized, the widest spans [format %.1f $widest] um"

# WIRES
foreach inst $spare_insts { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_spares_congestion.rpt

set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/5_3_spares_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set repairs 0
while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr repairs
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_spares_antennas.log
if {![design_is_routed]} {
  error "spares.tcl: nets are left unrouted"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_spares.odb
