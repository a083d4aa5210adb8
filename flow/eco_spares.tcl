# RELEASE 1.1 DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_SPARE_SITES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
remove_fillers
set frozen_insts [$block getInsts]

# GROUP CONTENTS
# LVT like the logic around them, since a fix in metal cannot change the threshold voltage. The two
# flops take every input, their clock pins too, from a tie cell of their own.
set group_cells {
  inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 ao22 AO22x1 buf BUFx2 hb0 HB1xp67 hb1 HB4xp67
  flop0 SDFHx1 flop1 SDFHx1
}

proc master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "eco_spares.tcl: no master ${cell}_ASAP7_75t_L" }
  return $master
}

proc inputs_of {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { lappend pins $iterm }
  }
  return $pins
}

# PLACES
# Each group starts as a block of two rows at its site, and the legalizer then takes every cell to
# the nearest free sites while the cells of release 1.1 are locked.
set spare_insts {}
set spare_nets {}
set site_width [expr {round(0.054 * $dbu)}]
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
  set offset 0
  set row 0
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
puts "eco_spares.tcl: [llength $spare_sites] groups, [llength $spare_insts] cells and [llength $spare_nets] tie nets added"

# LEGAL SITES
set locked {}
foreach inst $frozen_insts {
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

# GROUP SPREAD AND DRC WINDOWS
# No spare may stand in a DRC window that no draw of release 1.1's GDS reached.
set die [$block getDieArea]
set pitch_x [expr {[$die dx] / ceil([$die dx] / (10.0 * $dbu))}]
set pitch_y [expr {[$die dy] / ceil([$die dy] / (10.0 * $dbu))}]
set unreached {}
set windows_file [open $::env(ECO_UNREACHED_WINDOWS)]
foreach line [split [read $windows_file] \n] {
  if {[regexp {^\s*column\s+(\d+)\s+row\s+(\d+)} $line -> column row]} { lappend unreached "$column $row" }
}
close $windows_file
if {![llength $unreached]} { error "eco_spares.tcl: no windows read from $::env(ECO_UNREACHED_WINDOWS)" }
set widest 0
foreach site $spare_sites {
  set group [lindex $site 0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] {
      set window "[expr {int([lindex $corner 0] / $pitch_x)}] [expr {int([lindex $corner 1] / $pitch_y)}]"
      if {$window in $unreached} { error "eco_spares.tcl: [$inst getName] lies in unreached window $window" }
    }
  }
  set xs [lmap {a b c d} $boxes {list $a $c}]
  set ys [lmap {a b c d} $boxes {list $b $d}]
  set spread [expr {max([tcl::mathfunc::max {*}[join $xs]] - [tcl::mathfunc::min {*}[join $xs]], \
    [tcl::mathfunc::max {*}[join $ys]] - [tcl::mathfunc::min {*}[join $ys]]) / double($dbu)}]
  set widest [expr {max($widest, $spread)}]
}
puts "eco_spares.tcl: groups legalized, the widest spans [format %.1f $widest] um, none in an unreached window"

# WIRES
foreach inst $spare_insts { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ECO_STOP_AT_GLOBAL_ROUTE=1 ends a trial here, with the database saved for a look.
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)] && $::env(ECO_STOP_AT_GLOBAL_ROUTE)} {
  write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
  exit
}

# DETAILED ROUTE, FILL
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
