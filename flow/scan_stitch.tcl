source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set chains {core_clk {0 1 2 3 4 5 6 7} tapa_fclk {8 9} tapb_fclk {10 11} ring_clk {12}}   ;# chain numbers by clock
set band [expr {10 * [$block getDbUnitsPerMicron]}]

# FLOPS BY DOMAIN
array unset flops
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [scan_clock_domain $inst]
  if {![dict exists $chains $domain]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$domain', which has no chain"
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  lappend flops($domain) [list $inst $x $y]
}

# Returns the net that a pin drives, making one if it has none.
proc stitch_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# EARLY FLOPS
# The pass-through stage one and the lane capture flops are clocked ahead of the rest of their domain,
# so a hop out of them needs hold delay. Each chain takes its early flops last, in a band of their own,
# and leaves them only once, at its scan_out pin.
set early {}
foreach bterm [$block getBTerms] {
  if {[regexp {^tap[ab]_lane_} [$bterm getName]]} {
    lappend early {*}[scan_loaded_registers [$bterm getNet]]
  }
}
foreach inst [$block getInsts] {
  if {[string match "u_pass_through/pt_stage1*" [string map {\\ {}} [$inst getName]]]} { lappend early $inst }
}
set early [lsort -unique $early]
if {[llength $early] != 2 * 98 + 552} {
  error "scan_stitch.tcl: [llength $early] early flops, not [expr {2 * 98 + 552}]"
}

# ORDER AND WIRING
# Each chain takes a vertical slice of its domain's scan flops and snakes through it from south to
# north in bands of 10 um. Every hop is then short and loads its flop's output little, and the chain
# ends near its scan_out pin on the north edge.
foreach {domain numbers} $chains {
  if {![info exists flops($domain)]} {
    error "scan_stitch.tcl: no scan flops on $domain"
  }
  set sorted [lsort -integer -index 1 $flops($domain)]
  set total [llength $sorted]
  set count [llength $numbers]
  for {set chain 0} {$chain < $count} {incr chain} {
    set number [lindex $numbers $chain]
    set slice [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    array unset bands
    foreach entry $slice {
      set key [expr {[lindex $entry 2] / $band}]
      if {[lindex $entry 0] in $early} { set key [expr {$key + 1000}] }
      lappend bands($key) $entry
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer [array names bands]] {
      set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -integer $direction -index 1 $bands($key)]
      set eastward [expr {!$eastward}]
    }

    # The head hangs on a buffer at the scan_in pin, since the port read nothing before.
    set port [$block findBTerm "scan_in\[$number\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$number"]
    set net [odb::dbNet_create $block "scan_in_net_$number"]
    if {[$port getNet] eq "NULL"} {
      $port connect [odb::dbNet_create $block "scan_in\[$number\]"]
    }
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    # Repair removed two of these buffers on the constant net of functional mode, which left their
    # ports without a buffer.
    $buffer setDoNotTouch 1
    set index 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [stitch_output_net $block [$inst findITerm QN] "scan_chain_${number}_$index"]
      incr index
    }

    # The tail drives scan_out through a buffer of its own, in place of the tie cell of the netlist.
    set port [$block findBTerm "scan_out\[$number\]"]
    set old [$port getNet]
    $port disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    set out_net [odb::dbNet_create $block "scan_out_net_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    set box [[lindex [lindex $order end] 0] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "scan_stitch.tcl: chain $number on $domain, $index flops"
  }
}
