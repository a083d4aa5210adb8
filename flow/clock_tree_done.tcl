source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, so that its 25 fF load stays off the leaves.
# The buffer hangs on the net that feeds the nearest leaf buffer of the tree builder's core_clk tree,
# and so stands level with the leaves. Fed from a leaf itself, an SRAM was clocked about 110 ps after the flops that read it.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flop ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    if {$flop eq "" && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
    }
  }
  if {$driver eq "" || $flop eq ""} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![string match clkbuf* [[$driver getInst] getName]]} continue
  if {[scan_clock_domain $flop] ne "core_clk"} continue
  lappend leaves [list $net [$driver getInst] {*}[[$driver getInst] getLocation]]
}
if {![llength $leaves]} {
  error "clock_tree_done.tcl: no core_clk leaf nets found"
}

# The reorder buffers and the key table write their SRAMs straight from registers, and the SRAMs
# need about 50 ps of hold, so their clock buffers hang one level further up the tree, about 40 ps
# earlier at SS. The reorder SRAMs have over 150 ps of setup slack on both sides, and the key table's
# read into the compare gains from the earlier clock while its inputs keep about 25 ps.
set sram_advance {u_reorder_*/u_macro 1 u_key_table/*/u_macro 1}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::clock_sram_pins {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_x [[$iterm getBBox] xMin]
  set pin_y [[$iterm getBBox] yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  set feed [[$best_driver findITerm A] getNet]
  foreach {pattern levels} $sram_advance {
    if {![string match $pattern [string map {\\ {}} $name]]} continue
    for {set level 0} {$level < $levels} {incr level} {
      foreach pin [$feed getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { set feed [[[$pin getInst] findITerm A] getNet] }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] [expr {$pin_y - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells sram_clock_buffer_$index]
  puts "clock_tree_done.tcl: $name clocked from [$feed getName] beside [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um off"
  incr index
}
global_connect

# CONSTRAINTS AGAIN
# With the tree built the port budgets count from the registers' mean arrival, which the
# constraints only find when read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

puts "clock_tree_done.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# HOLD ENDPOINTS BY GROUP
source $::env(FLOW_DIR)/hold_groups.tcl
hold_groups clock_tree_done.tcl $::env(HOLD_SLACK_MARGIN)

# REPAIR
# With placement buffering virtual only, a few wide fanouts of the connection pipeline came out of
# placement 25 ps from the period, so repair from here on works to 40 ps of setup. The floorplan
# stage keeps none: with 40 ps there the design was placed otherwise, and that layout needed 1,316
# hold buffers in place of 544.
set ::env(SETUP_SLACK_MARGIN) 40
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock_tree_done.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_worst_hold.rpt
