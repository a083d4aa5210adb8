# RELEASE 1.2 DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  error "eco_sequence.tcl: $message"
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[plain_name $inst] has no pin $pin" }
  return [$iterm getNet]
}

# A register by its name in the RTL, which synthesis follows with a $ and its cell type.
proc is_register {name register} {
  return [expr {[string first "$register\$" $name] == 0}]
}

proc find_register {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [plain_name $inst] $register]} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "[llength $found] instances of register $register" }
  return [lindex $found 0]
}

# The source of a net through buffers and inverters: the driving instance, or the port, and the
# number of inversions on the way.
proc source_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} { return [list port [[lindex $bterms 0] getName] $inversions] }
      return [list none [$net getName] $inversions]
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^INV} $master]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list inst [plain_name $inst] $inversions]
    }
  }
}

set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { lappend touched_nets $net }
}

# The spares and their tie nets are dont_touch since ECO 2. A spare in use loses the flag, and a tie
# net keeps it.
proc rewire {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { fail "cannot create net $name" }
  return $net
}

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# Every instance with its master and place, to show at the end that only wires changed.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [master_of $inst] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $state]
}
set cells_before [cell_state]

# TAKE TERM
# The D of record_taken is the take term of the record output: the core reset, rec_valid and
# rec_ready, all high. Its three inputs are the nets that the sequence bit uses.
set taken [find_register u_record_out/record_taken]
set take [pin_net $taken D]
set take_driver [[driver_of $take] getInst]
if {![string match AND3* [master_of $take_driver]]} { fail "the take term comes from [master_of $take_driver], not an AND3" }
foreach pin {A B C} {
  set net [pin_net $take_driver $pin]
  lassign [source_of $net] kind name inversions
  if {$kind eq "inst" && [is_register $name u_core_reset_sync/rst_n_sync] && $inversions % 2 == 1} {
    set reset_n $net
  } elseif {$kind eq "inst" && [is_register $name u_record_out/rec_valid] && $inversions % 2 == 1} {
    set valid $net
  } elseif {$kind eq "port" && $name eq "rec_ready" && $inversions % 2 == 0} {
    set ready $net
  } else {
    fail "input $pin of the take term comes from $kind $name with $inversions inversions"
  }
}
foreach name {reset_n valid ready} {
  if {![info exists $name]} { fail "the take term has no $name input" }
}
puts "eco_sequence.tcl: take term [$take getName] from [plain_name $take_driver], core reset [$reset_n getName],\
  rec_valid [$valid getName], rec_ready [$ready getName]"

# GROUP OF THE SEQUENCE BIT
# The group whose flop lies nearest the take term and a rec_data flop of the record output together.
set record_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_record_out/rec_data\[\d+\]\$} [plain_name $inst]]} { lappend record_flops $inst }
}
if {[llength $record_flops] != 128} { fail "[llength $record_flops] rec_data flops, not 128" }

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $candidate] }
  }
  return $best
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop0$} [$inst getName] -> group]} { lappend groups $group }
}
set best ""
foreach group $groups {
  set flop [$block findInst spare_${group}_flop0]
  set cost [expr {[distance $flop $take_driver] + [lindex [nearest $flop $record_flops] 0]}]
  if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $group] }
}
set group [lindex $best 1]
proc spare {group name} {
  set inst [[ord::get_db_block] findInst spare_${group}_$name]
  if {$inst eq "NULL"} { fail "no spare spare_${group}_$name" }
  return $inst
}
set fix [spare $group flop0]
puts "eco_sequence.tcl: group $group, [um [distance $fix $take_driver]] um from the take term"

# CLOCK LEAF
# The leaf of the nearest rec_data flop, which must reach core_clk through buffers alone.
set record_flop [lindex [nearest $fix $record_flops] 1]
set leaf [pin_net $record_flop CLK]
lassign [source_of $leaf] kind name inversions
if {$kind ne "port" || $name ne "core_clk" || $inversions % 2} { fail "leaf [$leaf getName] comes from $kind $name, not core_clk through buffers" }
puts "eco_sequence.tcl: clock leaf [$leaf getName] of [plain_name $record_flop], [um [distance $fix $record_flop]] um away"

# SCAN ENABLE
# The SE net of the nearest scan flop that has a clock, which must come from the scan_en port.
set clocked_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [$inst getName]]} { continue }
  lappend clocked_flops $inst
}
set enable_flop [lindex [nearest $fix $clocked_flops] 1]
set enable [pin_net $enable_flop SE]
lassign [source_of $enable] kind name inversions
if {$kind ne "port" || $name ne "scan_en" || $inversions % 2} { fail "SE net [$enable getName] comes from $kind $name" }
puts "eco_sequence.tcl: scan enable [$enable getName] of [plain_name $enable_flop]"

# SCAN CHAIN
# The core_clk chains, traced from their scan_in ports. Each hop is the SI pin of a flop with the
# net that reaches it.
proc scan_step {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [master_of $inst]]} {
        lappend found [list $inst $net]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [master_of $inst]]} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  return $found
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set hops {}
  while {1} {
    set next [scan_step $net]
    if {[llength $next] == 0} { break }
    if {[llength $next] != 1} { fail "chain $index forks" }
    lassign [lindex $next 0] flop si_net
    lappend hops [list $flop $si_net]
    set net [pin_net $flop QN]
  }
  lappend chains [list $index $hops]
  puts "eco_sequence.tcl: chain $index, [llength $hops] flops"
}
set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength [lindex $chain 1]}]]

# The hop that the fix flop lengthens least, on a chain of the shortest length.
set best ""
foreach chain $chains {
  lassign $chain index hops
  if {[llength $hops] != $shortest} { continue }
  foreach hop $hops {
    lassign $hop flop si_net
    set from [[driver_of $si_net] getInst]
    set cost [expr {[distance $fix $from] + [distance $fix $flop] - [distance $from $flop]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $flop $si_net $from] }
  }
}
lassign $best cost chain_index next_flop chain_net chain_from
puts "eco_sequence.tcl: chain $chain_index of $shortest flops, hop from [plain_name $chain_from] to [plain_name $next_flop],\
  [um $cost] um longer"

# SEQUENCE BIT
# The flop holds the bit and has only QN, so an inverter of the group drives the port buffer. The
# next state is the bit, cleared in reset while rec_valid is low, and inverted by a take:
# next = (bit & !(!reset_n & !valid)) ^ take. A take needs rec_valid, so it never meets the clear.
set nor_clear [spare $group nor0]
set nor_hold [spare $group nor1]
set xor [spare $group xor2]
set inverter [spare $group inv0]

set sequence_n [new_net eco3_sequence_n]
set sequence [new_net eco3_sequence]
set clear [new_net eco3_sequence_clear]
set hold [new_net eco3_sequence_hold]
set next [new_net eco3_sequence_next]

rewire $nor_clear A $reset_n
rewire $nor_clear B $valid
rewire $nor_clear Y $clear
rewire $nor_hold A $sequence_n
rewire $nor_hold B $clear
rewire $nor_hold Y $hold
rewire $xor A $hold
rewire $xor B $take
rewire $xor Y $next
rewire $fix D $next
rewire $fix CLK $leaf
rewire $fix SE $enable
rewire $fix QN $sequence_n
rewire $inverter A $sequence_n
rewire $inverter Y $sequence

# The fix flop goes into the chain between the hop's source and its flop.
rewire $fix SI $chain_net
rewire $next_flop SI $sequence_n

# Bit 48 of the record port: the port buffer stays and now takes the sequence bit. The old source,
# the constant rec_data[48] flop with its inverter, stays in place and drives its own hold loop.
set port_net [[$block findBTerm "rec_data\[48\]"] getNet]
set port_buffer [[driver_of $port_net] getInst]
if {![string match BUF* [master_of $port_buffer]]} { fail "rec_data\[48\] is driven by [master_of $port_buffer], not a buffer" }
lassign [source_of [pin_net $port_buffer A]] kind name inversions
if {$kind ne "inst" || ![is_register $name {u_record_out/rec_data[48]}]} { fail "the port buffer of rec_data\[48\] takes $kind $name" }
rewire $port_buffer A $sequence
puts "eco_sequence.tcl: port buffer [plain_name $port_buffer] of rec_data\[48\] taken from $name"

# REVISION BIT
# ID bit 0 becomes 1. ECO 1's read term of ID (the access runs, is a read and addresses ID) is
# ORed into the D of ring_rdata[0] behind ECO 1's gate, by the AO22 of the nearest group.
set read_flop [find_register {u_control_regs/ring_rdata[0]}]
set read_data [pin_net $read_flop D]
set read_gate [[driver_of $read_data] getInst]
if {[plain_name $read_gate] ne "u_control_regs/eco1_read_data_0"} { fail "ring_rdata\[0\] D comes from [plain_name $read_gate]" }
set id_n [pin_net $read_gate A2]
set id_inverter [[driver_of $id_n] getInst]
set id [pin_net $id_inverter A]
if {[plain_name $id_inverter] ne "u_control_regs/eco1_read_id_n" || [$id getName] ne "eco1_read_id"} {
  fail "the ID term of ring_rdata\[0\] is [$id getName] through [plain_name $id_inverter]"
}
set best ""
foreach other $groups {
  set ao22 [spare $other ao22]
  set d [distance $ao22 $read_flop]
  if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $other] }
}
set revision_group [lindex $best 1]
set or_gate [spare $revision_group ao22]
set revision [new_net eco3_read_data_0]
rewire $or_gate A1 $read_data
rewire $or_gate A2 $read_data
rewire $or_gate B1 $id
rewire $or_gate B2 $id
rewire $or_gate Y $revision
rewire $read_flop D $revision
puts "eco_sequence.tcl: revision bit from group $revision_group, [um [lindex $best 0]] um from ring_rdata\[0\]"

# WIRES
# Every net whose pins changed loses its wires, which the incremental global route and the detailed
# router then lay again.
proc clear_wires {} {
  global touched_nets
  set nets [lsort -unique $touched_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set touched_nets {}
  return [llength $nets]
}
puts "eco_sequence.tcl: [clear_wires] nets touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# HOLD AT THE NEW ENDPOINTS
# A delay cell of the group goes ahead of D or SI only where the estimate after global routing
# leaves less than the flow's hold margin at either corner.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set delay_cells [list [spare $group hb0] [spare $group hb1]]
set endpoints [list [list $fix D] [list $fix SI] [list $next_flop SI] [list $read_flop D]]
proc sta_pin {inst pin} {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} [plain_name $inst]]/$pin]
  if {[llength $found] != 1} { fail "the timer finds [llength $found] pins for [plain_name $inst]/$pin" }
  return $found
}
proc hold_slack {inst pin} {
  set path [lindex [find_timing_paths -path_delay min -to [sta_pin $inst $pin]] 0]
  return [get_property $path slack]
}
set delayed 0
foreach endpoint $endpoints {
  lassign $endpoint inst pin
  set slack [hold_slack $inst $pin]
  puts "eco_sequence.tcl: hold at [plain_name $inst]/$pin [format %.1f $slack] ps after global routing"
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} { continue }
  if {$inst eq $read_flop || ![llength $delay_cells]} { fail "hold at [plain_name $inst]/$pin needs a delay cell" }
  set delay_cell [lindex $delay_cells 0]
  set delay_cells [lrange $delay_cells 1 end]
  set delayed_net [new_net eco3_delay_[incr delayed]]
  global_route -start_incremental
  set net [pin_net $inst $pin]
  rewire $delay_cell A $net
  rewire $delay_cell Y $delayed_net
  rewire $inst $pin $delayed_net
  clear_wires
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "eco_sequence.tcl: [plain_name $delay_cell] ahead of [plain_name $inst]/$pin, hold now [format %.1f [hold_slack $inst $pin]] ps"
}
report_checks -path_delay max -to [lmap endpoint $endpoints {sta_pin {*}$endpoint}] \
  -group_path_count 4 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -to [lmap endpoint $endpoints {sta_pin {*}$endpoint}] \
  -group_path_count 4 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold.rpt

# ECO_STOP_AT_GLOBAL_ROUTE=1 ends a trial here, with the database saved for a look at its paths.
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)] && $::env(ECO_STOP_AT_GLOBAL_ROUTE)} {
  write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
  exit
}

# DETAILED ROUTE
# Diodes would be new cells, so an antenna violation stops the stage.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set antennas [check_antennas]
if {$antennas} { fail "$antennas antenna violations after detailed routing" }
global_connect
check_placement

if {[cell_state] ne $cells_before} { fail "a cell was added, removed, moved or resized" }
puts "eco_sequence.tcl: every cell as in release 1.2"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
