# FROZEN DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set touched_nets {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { lappend touched_nets $net }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The centre of an instance, or of a port's first pin, in database units.
proc centre {object} {
  if {[string match *BTerm* [$object getTypeName]]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}

# Some names of the frozen database keep the escapes of the DEF that it was read from.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $inst
}

# New cells take escaped names like the frozen ones, so that the DEF reads them as flat names.
proc flat_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# New nets take plain names, without the brackets of a bus.
proc net_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The routing layers and adjustments of the frozen layout's global route.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
remove_fillers
set frozen_insts [$block getInsts]

# NEW CELLS
# The cones of the new registers, as the patched RTL's synthesis built them. Registers become their
# scan twins, as after the floorplan of the frozen layout. Their edges are the registers and ports
# of the frozen database with the same names.
set eco_insts {}
set eco_flops {}
set eco_nets [dict create]

proc eco_net {name} {
  global eco_nets eco_edges block
  if {[dict exists $eco_nets $name]} { return [dict get $eco_nets $name] }
  if {[dict exists $eco_edges $name]} {
    lassign [dict get $eco_edges $name] kind where pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $where] getNet]
    } else {
      set inst [find_inst $where]
      if {$inst eq "NULL"} { error "eco_counters.tcl: no register $where in the frozen database" }
      set net [[$inst findITerm $pin] getNet]
    }
  } else {
    set net [odb::dbNet_create $block [net_name "eco1_$name"]]
  }
  dict set eco_nets $name $net
  return $net
}

foreach cell $eco_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    set flop 1
  } else {
    set flop 0
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [flat_name $name]]
  foreach {pin net} $pins {
    set net [eco_net $net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend eco_insts $inst
  if {$flop} { lappend eco_flops $inst }
}

# READ DATA
# ring_rdata has no enable: it holds through logic at D. Each bit's old D stays as it was, and the
# new answer is ORed in behind it only under the register's own load condition, a read executed at
# 0x1E or 0x1F. The same condition at 0x00 turns ID bits 1:0 from 01 into 10. The condition is made
# from registers: core out of reset, access captured, request seen, a read, and the address.
proc flop_output {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "eco_counters.tcl: no register $name" }
  return [[$inst findITerm QN] getNet]
}

proc read_gate {name master inputs} {
  global block db eco_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] [flat_name "u_control_regs/eco1_read_$name"]]
  set output [odb::dbNet_create $block "eco1_read_$name"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst findITerm Y] connect $output
  lappend eco_insts $inst
  return $output
}

set reset_n [flop_output {u_core_reset_sync/rst_n_sync$_DFF_PN0_}]
set captured_n [flop_output {u_control_regs/captured$_DFFE_PP_}]
set request_n [flop_output {u_control_regs/u_ring_sync/data_out[1]$_DFF_P_}]
set write_n [flop_output {u_control_regs/access_write$_DFFE_PP_}]
for {set bit 0} {$bit < 6} {incr bit} {
  set address_n($bit) [flop_output "u_control_regs/access_address\[$bit\]\$_DFFE_PP_"]
}

set running [read_gate running NOR3x1_ASAP7_75t_R [list A $reset_n B $captured_n C $request_n]]
set read_low [read_gate low AND3x1_ASAP7_75t_R [list A $running B $write_n C $address_n(5)]]
set high_n [read_gate high_n OR4x1_ASAP7_75t_R [list A $address_n(4) B $address_n(3) C $address_n(2) D $address_n(1)]]
set high [read_gate high INVx1_ASAP7_75t_R [list A $high_n]]
set address_0 [read_gate address_0 INVx1_ASAP7_75t_R [list A $address_n(0)]]
set gaps_n [read_gate gaps_n NAND3x2_ASAP7_75t_R [list A $read_low B $high C $address_n(0)]]
set behind_n [read_gate behind_n NAND3x2_ASAP7_75t_R [list A $read_low B $high C $address_0]]
set zero [read_gate zero AND5x1_ASAP7_75t_R [list A $address_n(4) B $address_n(3) C $address_n(2) D $address_n(1) E $address_n(0)]]
set id [read_gate id AND2x2_ASAP7_75t_R [list A $read_low B $zero]]
set id_n [read_gate id_n INVx1_ASAP7_75t_R [list A $id]]

for {set bit 0} {$bit < 32} {incr bit} {
  set gaps_bit [flop_output "u_control_regs/counters\[[expr {448 + $bit}]\]\$_DFFE_PP_"]
  set behind_bit [flop_output "u_control_regs/counters\[[expr {480 + $bit}]\]\$_DFFE_PP_"]
  set count [read_gate count_$bit OAI22x1_ASAP7_75t_R [list A1 $gaps_n A2 $gaps_bit B1 $behind_n B2 $behind_bit]]
  set flop [find_inst "u_control_regs/ring_rdata\[$bit\]\$_DFFE_PP_"]
  set data [$flop findITerm D]
  set old [$data getNet]
  $data disconnect
  touch $old
  if {$bit == 0} {
    set new [read_gate data_$bit AO21x1_ASAP7_75t_R [list A1 $old A2 $id_n B $count]]
  } elseif {$bit == 1} {
    set new [read_gate data_$bit OR3x1_ASAP7_75t_R [list A $old B $id C $count]]
  } else {
    set new [read_gate data_$bit OR2x2_ASAP7_75t_R [list A $old B $count]]
  }
  $data connect $new
}
puts "eco_counters.tcl: [llength $eco_insts] cells added, [llength $eco_flops] of them scan flops"

# START POSITIONS
# Each new cell moves to the weighted mean of what it connects to, for a few rounds, starting from its
# frozen neighbours alone. On a frozen net it is drawn to the driver only. A new net draws with its
# other pins, each weighted by one over their number, so a cell of high fanout sits between its
# source and its loads. The legalizer then takes each cell to the nearest free sites.
set position [dict create]

proc point {inst} {
  global position
  if {[dict exists $position $inst]} { return [dict get $position $inst] }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { return "" }
  return [centre $inst]
}

proc settle {insts rounds} {
  global position
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others {}
        if {[string match eco1_* [$net getName]]} {
          foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend others [point [$other getInst]] }
          }
        } else {
          set source [driver_of $net]
          if {$source ne "" && $source ne $inst} { lappend others [centre $source] }
        }
        set others [lsearch -all -inline -not -exact $others ""]
        if {![llength $others]} continue
        set share [expr {1.0 / [llength $others]}]
        foreach xy $others {
          set sum_x [expr {$sum_x + $share * [lindex $xy 0]}]
          set sum_y [expr {$sum_y + $share * [lindex $xy 1]}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} {
        dict set position $inst [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
      }
    }
  }
}

settle $eco_insts 20

# EDGE NETS
# A new load on a frozen net joins the net of its buffer tree, of the same polarity, whose driver is
# nearest. The reset and rec_ready nets thus keep the load off their roots.
proc same_polarity_nets {net} {
  set found [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [master_of $inst]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set next_parity [expr {[string match INV* [master_of $inst]] ? !$parity : $parity}]
      if {!$next_parity} { lappend found $output }
      lappend queue [list $output $next_parity]
    }
  }
  return $found
}

set moved_edges 0
foreach inst $eco_insts {
  set xy [dict get $position $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco1_* [$net getName]]} continue
    set best $net
    set best_distance 1e18
    foreach candidate [same_polarity_nets $net] {
      if {[llength [$candidate getITerms]] > 24} continue
      set source [driver_of $candidate]
      if {$source eq ""} continue
      set source_xy [centre $source]
      set distance [expr {abs([lindex $source_xy 0] - [lindex $xy 0]) + abs([lindex $source_xy 1] - [lindex $xy 1])}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr moved_edges
    }
  }
}
puts "eco_counters.tcl: $moved_edges new loads moved onto nearer nets of their edge's buffer tree"
settle $eco_insts 20

# FANOUT
# Synthesis buffered these nets for the whole design. Here a net with more than 12 loads gets a
# buffer for each group of up to 12, in order across the die.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set buffers 0
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [list $iterm {*}[point [$iterm getInst]]] }
  }
  if {[llength $loads] <= 12} continue
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 11) / 12}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "[$net getName]_buffer_$group"]
    set branch [odb::dbNet_create $block "[$net getName]_branch_$group"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    dict set position $buffer [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend eco_insts $buffer
    incr buffers
  }
}
puts "eco_counters.tcl: $buffers buffers on the new nets of high fanout"

# SPREADING
# The frozen cells are locked while the global placer spreads the new ones from their start
# positions into the free space around them. The scan hops below are then known.
foreach inst $eco_insts {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst $frozen_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density 0.85
foreach inst $eco_insts {
  dict set position $inst [centre $inst]
}

# CLOCK AND SCAN ENABLE
# Each new flop takes the clock of the nearest frozen flop on a free-running core_clk leaf, with at
# most two new sinks on a leaf, and the scan enable net of the nearest scan flop with room on it.
set leaf_flops {}
foreach inst $frozen_insts {
  if {![string match SDFH* [master_of $inst]]} continue
  lappend leaf_flops [list $inst {*}[centre $inst]]
}
set added_sinks [dict create]

proc nearest_flops {xy} {
  global leaf_flops
  set ranked {}
  foreach entry $leaf_flops {
    lassign $entry inst x y
    lappend ranked [list $inst [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]]
  }
  return [lsort -integer -index 1 $ranked]
}

foreach flop $eco_flops {
  set clock ""
  set enable ""
  foreach entry [nearest_flops [centre $flop]] {
    set other [lindex $entry 0]
    set clock_net [[$other findITerm CLK] getNet]
    set enable_net [[$other findITerm SE] getNet]
    if {$clock eq "" && [string match clknet_leaf_*_core_trunk_* [$clock_net getName]]} {
      set count [expr {[dict exists $added_sinks $clock_net] ? [dict get $added_sinks $clock_net] : 0}]
      if {$count < 2} {
        set clock $clock_net
        dict set added_sinks $clock_net [expr {$count + 1}]
      }
    }
    if {$enable eq "" && [llength [$enable_net getITerms]] <= 64} {
      set enable $enable_net
    }
    if {$clock ne "" && $enable ne ""} break
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  touch $clock
  touch $enable
}
puts "eco_counters.tcl: [dict size $added_sinks] core_clk leaves take the new flops"

# SCAN CHAINS
# The core chains 0 to 7 are walked from their scan_in buffers. The new flops, taken in order across
# the die, join them so that the chains stay within one flop of each other. Each group goes in where
# its chain has a direct hop between two late flops nearest to it.
proc chain_flops {number} {
  set block [ord::get_db_block]
  set net [[[$block findInst "scan_in_buffer_$number"] findITerm Y] getNet]
  set flops {}
  while 1 {
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq ""} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [list $inst [expr {$current eq $net}]]
          break
        }
        if {[regexp {^(BUF|HB|INV)} [master_of $inst]] && ![string match scan_out_buffer_* [$inst getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}

proc hop_net {net source target name} {
  global block db eco_insts position
  set a [centre $source]
  set b [centre $target]
  if {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) <= 20 * $::dbu} { return $net }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco1_scan_hop_buffer_$name"]
  set hop [odb::dbNet_create $block "eco1_scan_hop_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop
  set master [$buffer getMaster]
  $buffer setLocation [expr {[lindex $a 0] - [$master getWidth] / 2}] [expr {[lindex $a 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set position $buffer $a
  lappend eco_insts $buffer
  return $hop
}

set core_chains {0 1 2 3 4 5 6 7}
set total [llength $eco_flops]
foreach number $core_chains {
  set chain($number) [chain_flops $number]
  incr total [llength $chain($number)]
  set sum_x 0
  foreach entry $chain($number) { incr sum_x [lindex [centre [lindex $entry 0]] 0] }
  lappend chain_order [list $number [expr {$sum_x / [llength $chain($number)]}]]
}
set chain_order [lsort -integer -index 1 $chain_order]

# Chains that are shorter now take more of the new flops, so the longer final lengths go to them.
set by_length {}
foreach number $core_chains { lappend by_length [list $number [llength $chain($number)]] }
set base [expr {$total / [llength $core_chains]}]
set longer [expr {$total % [llength $core_chains]}]
set index 0
foreach entry [lsort -integer -index 1 $by_length] {
  lassign $entry number length
  set target [expr {$base + ($index < $longer ? 1 : 0)}]
  set wanted($number) [expr {$target - $length}]
  if {$wanted($number) < 0} { error "eco_counters.tcl: chain $number already holds $length flops, over $target" }
  incr index
}

set sorted {}
foreach flop $eco_flops { lappend sorted [list $flop {*}[centre $flop]] }
set sorted [lsort -integer -index 1 $sorted]
set first 0
foreach entry $chain_order {
  set number [lindex $entry 0]
  set group [lrange $sorted $first [expr {$first + $wanted($number) - 1}]]
  incr first $wanted($number)
  if {![llength $group]} continue

  set sum_x 0
  set sum_y 0
  foreach member $group {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set group_xy [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

  # nearest direct hop between two late flops
  set best ""
  set best_distance 1e18
  set previous ""
  foreach link $chain($number) {
    lassign $link inst direct
    if {$previous ne "" && $direct && ![string match u_pass_through/pt_stage1* [plain_name $previous]] &&
        ![string match u_pass_through/pt_stage1* [plain_name $inst]]} {
      set a [centre $previous]
      set b [centre $inst]
      set distance [expr {abs(([lindex $a 0] + [lindex $b 0]) / 2 - [lindex $group_xy 0]) +
                          abs(([lindex $a 1] + [lindex $b 1]) / 2 - [lindex $group_xy 1])}]
      if {$distance < $best_distance} {
        set best [list $previous $inst]
        set best_distance $distance
      }
    }
    set previous $inst
  }
  if {$best eq ""} { error "eco_counters.tcl: chain $number has no direct hop between late flops" }
  lassign $best from to

  # nearest neighbour order from the hop's first flop
  set order {}
  set here [centre $from]
  set left $group
  while {[llength $left]} {
    set pick 0
    set pick_distance 1e18
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] inst x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set member [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order [lindex $member 0]
    set here [lrange $member 1 2]
  }

  # A hop of over 20 um leaves its flop through a buffer of its own, which keeps the long wire off
  # the flop's functional net.
  set net [[$from findITerm QN] getNet]
  set scan_in [$to findITerm SI]
  $scan_in disconnect
  touch $net
  set net [hop_net $net $from [lindex $order 0] "${number}_in"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set net [hop_net $net [lindex $order end] $to "${number}_out"]
  $scan_in connect $net
  touch $net
  puts "eco_counters.tcl: chain $number takes [llength $order] new flops between [plain_name $from] and [plain_name $to],\
    [format %.1f [um $best_distance]] um from them, [expr {[llength $chain($number)] + [llength $order]}] flops"
}
if {$first != [llength $eco_flops]} { error "eco_counters.tcl: $first of [llength $eco_flops] new flops stitched" }

# LEGAL SITES
# The legalizer gives the new cells sites while the frozen ones stay locked, and then releases them.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $eco_insts {
  set xy [centre $inst]
  lassign [dict get $position $inst] x y
  set displacement [expr {max($displacement, abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y))}]
}
puts "eco_counters.tcl: [llength $eco_insts] new cells legalized, largest move [format %.1f [um $displacement]] um"

# WIRES
# Every frozen net whose pins changed loses its wires and is routed again, with the new nets.
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco_counters.tcl: [llength $touched_nets] frozen or new nets touched, wires of $rerouted removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# REPAIR OF THE NEW CELLS
# The repair may size and buffer the new cells only: every frozen cell and net is held by dont_touch
# for it, and the flags of release 1.0 come back afterwards.
proc report_new_endpoints {stage} {
  global eco_flops
  set pins {}
  foreach flop $eco_flops {
    lappend pins [plain_name $flop]/D [plain_name $flop]/SI
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "u_control_regs/ring_rdata\[$bit\]\$_DFFE_PP_/D"
  }
  set pins [get_pins $pins]
  set tag [string map {" " _} $stage]
  report_checks -path_delay max -to $pins -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup_$tag.rpt
  report_checks -path_delay min -to $pins -group_path_count 3 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold_$tag.rpt
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pins] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $pins] 0] slack]
  puts "eco_counters.tcl: $stage, new endpoints: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps;\
    all endpoints: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps and [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

estimate_parasitics -global_routing
report_new_endpoints "global route"

set held_insts {}
foreach inst $frozen_insts {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set frozen_masters {}
foreach inst $frozen_insts { lappend frozen_masters [master_of $inst] }
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_timing -hold -hold_margin 20
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
foreach inst $frozen_insts master $frozen_masters {
  if {[master_of $inst] ne $master} { error "eco_counters.tcl: the repair changed frozen [plain_name $inst] from $master" }
}
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
estimate_parasitics -global_routing
report_new_endpoints "after repair"

# ECO_STOP_AT_GLOBAL_ROUTE=1 ends a trial here, with the database saved for a look at its paths.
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
