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


# Splits instances into groups of at most size, halving each group across its longer side.
proc clock_clusters {insts size} {
  if {[llength $insts] <= $size} { return [list $insts] }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [clock_clusters [lrange $sorted $half end] $size]
}

# One leaf buffer for each group of at most size sinks, each at the centre of its group and fed from
# source. Returns the buffers.
proc clock_leaves {master_name prefix source insts size} {
  set buffers {}
  set index 0
  foreach group [clock_clusters $insts $size] {
    lassign [clock_centre $group] x y
    set loads {}
    foreach inst $group {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
      lappend loads $iterm
    }
    lappend buffers [clock_buffer $master_name ${prefix}_$index $source $loads $x $y]
    incr index
  }
  return $buffers
}

# A chain of buffers at one place, which delays a branch by a set amount. Returns the last net.
proc clock_delay {masters prefix source x y} {
  set net $source
  set index 0
  foreach master $masters {
    set buffer [clock_buffer $master ${prefix}_$index $net {} $x $y]
    set net [clock_output_net $buffer]
    incr index
  }
  return $net
}

set tree_nets {}

# LANE TREES
# The capture flops hang on one level of buffers beside the lane pins, behind a delay at the pin, so
# that they are clocked late in their 120 ps allowance. The FIFO entries take half their bits
# straight from the capture flops, so the whole write side is clocked no later: one buffer at the
# entry gates, then the gates (or a buffer level in their place for the ungated registers), then one
# level of leaves. The entries then need no hold buffers from the capture flops.
set lane_capture_delay {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lane_leaf_size 24
set lane_gate ICGx8DC_ASAP7_75t_L
foreach lane {tapa tapb} {
  set port [$block findBTerm ${lane}_fclk]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set capture {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${lane}_lane_" [$bterm getName]]} continue
    lappend capture {*}[scan_loaded_registers [$bterm getNet]]
  }
  set capture [lsort -unique $capture]
  if {[llength $capture] != 98} {
    error "clock_tree.tcl: $lane has [llength $capture] capture flops, not 98"
  }

  set gates {}
  set ungated {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {$inst in $capture} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend ungated $inst
    }
  }

  # Capture: a delay at the pin, then four buffers along the column
  set capture_net [clock_delay $lane_capture_delay ${lane}_capture_delay $port_net $pin_x $pin_y]
  set sorted [lsort -command [list apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}] $capture]
  set total [llength $sorted]
  for {set group 0} {$group < 4} {incr group} {
    set members [lrange $sorted [expr {$group * $total / 4}] [expr {($group + 1) * $total / 4 - 1}]]
    lassign [clock_centre $members] x y
    set loads [lmap inst $members { $inst findITerm CLK }]
    set buffer [clock_buffer BUFx12f_ASAP7_75t_L ${lane}_capture_clock_$group $capture_net $loads \
      [expr {$x + $dbu}] $y]
    [clock_output_net $buffer] setDoNotTouch 1
  }

  # Write side: the entry gates at the centre of their registers, and a root buffer among them
  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend sinks [$iterm getInst] }
    }
    $gate setLocation {*}[clock_centre $sinks]
  }
  lassign [clock_centre $gates] x y
  set loads [lmap inst $gates { $inst findITerm CLK }]
  set root [clock_buffer BUFx16f_ASAP7_75t_L ${lane}_write_clock $port_net $loads $x $y]
  set root_net [clock_output_net $root]

  # The entry gate of the RTL (ICGx2) took 110 ps to drive its leaves, so it is replaced by a stronger
  # gate of the same function.
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $lane_gate]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend sinks [$iterm getInst] }
    }
    set prefix [string map {\\ {} / _ . _ [ {} ] {}} [$gate getName]]
    clock_leaves BUFx12f_ASAP7_75t_L ${prefix}_leaf $gated_net $sinks $lane_leaf_size
  }

  lassign [clock_centre $ungated] x y
  set level [clock_buffer BUFx12f_ASAP7_75t_L ${lane}_write_level $root_net {} $x $y]
  set leaves [clock_leaves BUFx12f_ASAP7_75t_L ${lane}_write_leaf [clock_output_net $level] $ungated $lane_leaf_size]
  foreach net [list $capture_net $root_net [clock_output_net $level]] { $net setDoNotTouch 1 }
  puts "clock_tree.tcl: $lane drives 98 capture flops behind [llength $lane_capture_delay] delay buffers,\
    [llength $gates] entry gates and [llength $ungated] other sinks through [llength $leaves] leaves"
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
set trunk_nets {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$centre_x * $stage / $stages}]
  set y [expr {$pin_y + ($centre_y - $pin_y) * $stage / $stages}]
  set buffer [clock_buffer BUFx16f_ASAP7_75t_L core_trunk_$stage $net [$net getITerms] $x $y]
  set net [clock_output_net $buffer]
  lappend trunk_nets $net
}
lappend tree_nets [$net getName]

# PASS-THROUGH STAGE ONE
# pt_in has no minimum delay outside the block, so the stage-one flops are clocked early, within the
# port-register window of 5% of the period, and need no hold buffers. They hang on a branch of their
# own that leaves the trunk ahead of its last buffer, since the tree builder would treat a branch off
# its root net as one more sink: a delay there, a root over the north strip, four buffers along it
# and one level of leaves.
set stage_one_delay {BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set stage_one {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[string match "u_pass_through/pt_stage1*" [string map {\\ {}} [$inst getName]]]} { lappend stage_one $inst }
}
if {[llength $stage_one] != 552} {
  error "clock_tree.tcl: [llength $stage_one] pass-through stage-one flops, not 552"
}
lassign [[$block findInst core_trunk_3_buffer] getLocation] x y
set delayed [clock_delay $stage_one_delay stage_one_delay [lindex $trunk_nets 1] $x $y]
lassign [clock_centre $stage_one] x y
set root [clock_buffer BUFx16f_ASAP7_75t_L stage_one_clock $delayed {} $x $y]
set root_net [clock_output_net $root]
set leaves 0
set index 0
foreach group [clock_clusters $stage_one [expr {([llength $stage_one] + 3) / 4}]] {
  lassign [clock_centre $group] x y
  set mid [clock_buffer BUFx12f_ASAP7_75t_L stage_one_clock_$index $root_net {} $x $y]
  incr leaves [llength [clock_leaves BUFx8_ASAP7_75t_L stage_one_leaf_$index [clock_output_net $mid] $group 24]]
  [clock_output_net $mid] setDoNotTouch 1
  incr index
}
foreach one [list $delayed $root_net {*}[lrange $trunk_nets 0 1]] { $one setDoNotTouch 1 }

# PORT DELAYS
# The window cannot take stage one far enough ahead for the flow's hold margin, so each pt_in port
# buffer is a delay cell, about 20 ps longer than a buffer at FF. pt_in has over 250 ps of setup
# slack. In shift mode the lane inputs count from the mean arrival of their clock, which the capture
# flops now share, so their port buffers are delay cells too. The layout's constraints hold the lanes
# to their functional window alone, so these cells are kept from repair, which sized them back to
# buffers. The lane window keeps about 100 ps of setup slack.
set port_delays {pt_in_ HB4xp67_ASAP7_75t_R tapa_lane_ HB3xp67_ASAP7_75t_R tapb_lane_ HB3xp67_ASAP7_75t_R}
set swapped 0
foreach bterm [$block getBTerms] {
  set delay ""
  foreach {prefix master} $port_delays {
    if {[string match $prefix* [$bterm getName]]} { set delay $master }
  }
  if {$delay eq ""} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $delay]
      if {[string match tap* [$bterm getName]]} { $inst setDoNotTouch 1 }
      incr swapped
    }
  }
}
if {$swapped != 552 + 2 * 98} {
  error "clock_tree.tcl: $swapped pt_in and lane port buffers, not [expr {552 + 2 * 98}]"
}
puts "clock_tree.tcl: [llength $stage_one] stage-one flops behind [llength $stage_one_delay] delay buffers,\
  $index buffers and $leaves leaves"

# TREE BUILDER
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40]
puts "clock_tree.tcl: the tree builder works on $tree_nets"
