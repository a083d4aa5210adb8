source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Clock wires are estimated on M5, where the tree is routed, and not by the platform's average.
set_wire_rc -clock -layer M5

# Returns the centre of a list of instances in database units.
proc clock_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Puts a buffer between a clock net and some of its load pins, at a place in database units, and
# returns the buffer, which no repair may change. The new net is a clock net of the given name.
proc clock_buffer {master_name name source loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

# The net that a buffer drives.
proc clock_output_net {buffer} {
  [$buffer findITerm Y] getNet
}

set tree_nets {}

# LANE CAPTURE TREES
# Each forwarded clock drives its capture flops through one level of buffers beside the lane pins,
# a buffer for each quarter of the column. The rest of the lane domain (beat assembly and FIFO write
# side) hangs on one more buffer, under which the tree builder works.
set capture_groups 4
foreach lane {tapa tapb} {
  set port [$block findBTerm ${lane}_fclk]
  set capture {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${lane}_lane_" [$bterm getName]]} continue
    lappend capture {*}[scan_loaded_registers [$bterm getNet]]
  }
  set capture [lsort -unique $capture]
  if {[llength $capture] != 98} {
    error "clock_tree.tcl: $lane has [llength $capture] capture flops, not 98"
  }

  set sorted [lsort -command [list apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}] $capture]
  set total [llength $sorted]
  set port_net [$port getNet]
  for {set group 0} {$group < $capture_groups} {incr group} {
    set members [lrange $sorted [expr {$group * $total / $capture_groups}] \
      [expr {($group + 1) * $total / $capture_groups - 1}]]
    lassign [clock_centre $members] x y
    set loads [lmap inst $members { $inst findITerm CLK }]
    set buffer [clock_buffer BUFx12f_ASAP7_75t_L ${lane}_capture_clock_$group $port_net $loads \
      [expr {$x + $dbu}] $y]
    [clock_output_net $buffer] setDoNotTouch 1
  }

  set branch_loads {}
  foreach iterm [$port_net getITerms] {
    if {![string match "${lane}_capture_clock_*" [[$iterm getInst] getName]]} {
      lappend branch_loads $iterm
    }
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [clock_buffer BUFx12f_ASAP7_75t_L ${lane}_write_clock $port_net $branch_loads \
    [expr {[[$block getCoreArea] xMin] + 4 * $dbu}] $pin_y]
  lappend tree_nets ${lane}_write_clock
  puts "clock_tree.tcl: $lane drives [llength $capture] capture flops through $capture_groups buffers"
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins come off the net here and go onto leaves of the register tree after the build.
set ::clock_sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend ::clock_sram_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock_tree.tcl: [llength $::clock_sram_pins] SRAM clock pins held apart"

# CORE TRUNK
# core_clk runs from its west pin to the die centre through three buffers, each about 40 um on.
# The tree builder then balances the core registers below the last of them.
set port [$block findBTerm core_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set net [$port getNet]
set stages 3
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$centre_x * $stage / $stages}]
  set y [expr {$pin_y + ($centre_y - $pin_y) * $stage / $stages}]
  set buffer [clock_buffer BUFx16f_ASAP7_75t_L core_trunk_$stage $net [$net getITerms] $x $y]
  if {$stage > 1} { $net setDoNotTouch 1 }
  set net [clock_output_net $buffer]
}
lappend tree_nets [$net getName]

# GATED BRANCHES
# The nets behind the FIFO entry gates get their trees first, in a call of their own. The write branch
# is built afterwards and then sees the delay behind each gate, so that the entries are clocked with
# the rest of the lane. Built in one call, the entries were clocked well after the registers that
# write them, and about 2,900 entry inputs missed hold before repair.
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40

# TREE BUILDER
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40]
puts "clock_tree.tcl: trees on [llength $gated_nets] gated nets, then on $tree_nets"
