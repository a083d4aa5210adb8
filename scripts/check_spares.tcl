set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(SPARES_DEF)

# The test cases add or damage spare groups in memory through this file.
set setup [expr {[info exists ::env(SPARES_SETUP)] ? $::env(SPARES_SETUP) : ""}]
if {$setup ne ""} { source $setup }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set min_groups [setting SPARES_MIN_GROUPS 40]
set cell_limit [setting SPARES_CELL_DISTANCE 20.0]
set leaf_limit [setting SPARES_LEAF_DISTANCE 25.0]
set group_radius [setting SPARES_GROUP_RADIUS 10.0]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc pin_name {iterm} {
  return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc signal_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}
}

# Output pins of a net.
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend found $iterm }
  }
  return $found
}

# GROUP CONTENTS
# Every group holds exactly these cells, and nothing else starts with spare_.
set contents {
  inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  hb0 HB1xp67_ASAP7_75t_L hb1 HB4xp67_ASAP7_75t_L
  flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L
  tie0 TIELOx1_ASAP7_75t_L tie1 TIELOx1_ASAP7_75t_L
}
set flop_roles {flop0 flop1}
set tie_roles {tie0 tie1}

set groups [dict create]
set spare_names {}
foreach inst [$block getInsts] {
  set name [plain $inst]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]{2})_([a-z0-9]+)$} $name -> group role]} {
    fail "contents: $name does not name a spare as spare_<group>_<cell>"
    continue
  }
  dict set groups $group $role $inst
  dict set spare_names $name $group
}

if {![dict size $groups]} {
  fail "groups: no instance named spare_*"
  puts "check_spares: $failures failures"
  exit 1
}

set numbers [lsort [dict keys $groups]]
set expected_numbers {}
for {set number 1} {$number <= [llength $numbers]} {incr number} {
  lappend expected_numbers [format %02d $number]
}
if {$numbers ne $expected_numbers} {
  fail "groups: numbers are [join $numbers {, }], not 01 to [lindex $expected_numbers end]"
}

set bad_groups 0
set unplaced 0
dict for {group members} $groups {
  set faults 0
  foreach {role master} $contents {
    if {![dict exists $members $role]} {
      fail "contents: group $group lacks spare_${group}_$role"
      incr faults
    } elseif {[[[dict get $members $role] getMaster] getName] ne $master} {
      fail "contents: spare_${group}_$role is [[[dict get $members $role] getMaster] getName], not $master"
      incr faults
    }
  }
  dict for {role inst} $members {
    if {![dict exists $contents $role]} {
      fail "contents: group $group holds spare_${group}_$role, which no group has"
      incr faults
    }
    if {![$inst isPlaced]} {
      fail "contents: spare_${group}_$role is not placed"
      incr faults
      incr unplaced
    }
  }
  if {$faults} { incr bad_groups }
}
set cells_per_group [expr {[dict size $contents] - [llength $tie_roles]}]
puts [format "contents: %d groups, %d of them with exactly %d spares and %d ties" \
  [dict size $groups] [expr {[dict size $groups] - $bad_groups}] $cells_per_group [llength $tie_roles]]

puts [format "groups: %d (at least %d)" [dict size $groups] $min_groups]
if {[dict size $groups] < $min_groups} {
  fail "groups: [dict size $groups] groups, under $min_groups"
}

# SPARES IN USE
# A fix lists every signal pin of each spare that it uses, with the net that the pin must be on. A
# spare on the list is judged by the list alone, and every other spare by the rules that follow.
set used_list [setting SPARES_USED ""]
set used_pins [dict create]
set used_spares [dict create]
if {$used_list ne ""} {
  set used_source [setting SPARES_USED_SOURCE $used_list]
  set lines {}
  if {[catch {open $used_list} used_file]} {
    fail "used spares: cannot read $used_list"
  } else {
    set lines [split [read $used_file] \n]
    close $used_file
  }
  set line_number 0
  foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 3 || ![regexp {^spare_([0-9]{2})_([a-z0-9]+)$} [lindex $words 0] -> group role]} {
      fail "used spares: line $line_number of $used_source is not 'spare pin net': $line"
      continue
    }
    lassign $words spare pin net
    if {[dict exists $used_pins $spare $pin]} {
      fail "used spares: line $line_number of $used_source names $spare/$pin again"
      continue
    }
    dict set used_pins $spare $pin $net
  }
  if {![dict size $used_pins]} {
    fail "used spares: $used_source lists no spare"
  }

  set tie_net_names {}
  dict for {group members} $groups {
    foreach role $tie_roles { lappend tie_net_names spare_${group}_[string map {tie low} $role] }
  }
  set checked_pins 0
  dict for {spare pins} $used_pins {
    if {![dict exists $spare_names $spare]} {
      fail "used spares: $used_source names $spare, which the database does not hold"
      continue
    }
    regexp {^spare_([0-9]{2})_([a-z0-9]+)$} $spare -> group role
    if {$role in $tie_roles} {
      fail "used spares: $used_source names $spare, a tie cell"
      continue
    }
    dict set used_spares $spare $group
    set inst [dict get $groups $group $role]
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![signal_pin $iterm]} {
        fail "used spares: $spare has no signal pin $pin"
      } elseif {$net in $tie_net_names} {
        fail "used spares: $used_source puts $spare/$pin on the tie net $net"
      }
    }
    foreach iterm [$inst getITerms] {
      if {![signal_pin $iterm]} continue
      set pin [[$iterm getMTerm] getName]
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [plain [$iterm getNet]]}]
      set on [expr {$net eq "" ? "on no net" : "on net $net"}]
      if {![dict exists $pins $pin]} {
        fail "used spares: $spare/$pin is $on, and $used_source names no net for it"
      } elseif {$net ne [dict get $pins $pin]} {
        fail "used spares: $spare/$pin is $on, not on [dict get $pins $pin]"
      } else {
        incr checked_pins
      }
    }
  }
  set used_groups [lsort -unique [dict values $used_spares]]
  puts [format "used spares: %d spares of %d groups (%s) from %s, %d pins on their listed nets" \
    [dict size $used_spares] [llength $used_groups] [join $used_groups {, }] $used_source $checked_pins]
}

# TIES AND OUTPUTS
# The combinational and delay cells hang on low0 from tie0, the two flops on low1 from tie1. A net
# takes another name than its tie cell, since a netlist may not give a wire and an instance one name. A clock pin is judged apart, since a fix clocks a spare flop from a leaf.
proc tie_net {group role} {
  return spare_${group}_[string map {tie low} $role]
}

set tied_inputs 0
set tied_clocks 0
set open_outputs 0
dict for {group members} $groups {
  foreach role $tie_roles {
    if {![dict exists $members $role]} continue
    set output [[dict get $members $role] findITerm L]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      fail "tie nets: spare_${group}_$role drives no net"
    } elseif {[plain $net] ne [tie_net $group $role]} {
      fail "tie nets: spare_${group}_$role drives [plain $net], not [tie_net $group $role]"
    }
  }

  dict for {role inst} $members {
    if {$role in $tie_roles || [dict exists $used_spares spare_${group}_$role]} continue
    set tie_net [tie_net $group [expr {$role in $flop_roles ? {tie1} : {tie0}}]]
    foreach iterm [$inst getITerms] {
      if {![signal_pin $iterm]} continue
      set net [$iterm getNet]
      set pin [pin_name $iterm]
      set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      set item [expr {$clock ? "clock pins" : "inputs"}]

      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          fail "outputs: $pin is on net [plain $net]"
        } else {
          incr open_outputs
        }
        continue
      }

      if {$net eq "NULL"} {
        fail "$item: $pin is on no net"
        continue
      }
      set sources [drivers $net]
      set tie_driver [expr {[llength $sources] == 1 && [llength [$net getBTerms]] == 0}]
      if {$tie_driver} {
        set driver [[lindex $sources 0] getInst]
        set tie_driver [expr {[string match TIELO* [[$driver getMaster] getName]] && \
          [dict exists $spare_names [plain $driver]] && [dict get $spare_names [plain $driver]] eq $group}]
      }
      if {!$tie_driver} {
        set from [lmap source $sources {pin_name $source}]
        foreach port [$net getBTerms] { lappend from "port [plain $port]" }
        set from [expr {[llength $from] ? "driven by [join $from {, }]" : "with no driver"}]
        fail "$item: $pin is on net [plain $net] $from, not on a tie net of group $group"
      } elseif {[plain $net] ne $tie_net} {
        fail "$item: $pin is on [plain $net], not on $tie_net"
      } elseif {$clock} {
        incr tied_clocks
      } else {
        incr tied_inputs
      }
    }
  }
}
puts "inputs: $tied_inputs spare input pins on the tie nets of their own groups"
puts "clock pins: $tied_clocks spare clock pins on the tie nets of their own groups"
puts "outputs: $open_outputs spare output pins on no net"

# A tie net holds its tie cell's output and inputs of its own group's spares alone.
set tie_nets 0
dict for {group members} $groups {
  foreach role $tie_roles {
    set net [$block findNet [tie_net $group $role]]
    if {$net eq "NULL"} {
      fail "tie nets: no net [tie_net $group $role]"
      continue
    }
    incr tie_nets
    set strangers {}
    foreach iterm [$net getITerms] {
      if {![signal_pin $iterm]} continue
      set owner [plain [$iterm getInst]]
      set tie_output [expr {$owner eq "spare_${group}_$role" && [$iterm getIoType] eq "OUTPUT"}]
      set spare_input [expr {[dict exists $spare_names $owner] && [dict get $spare_names $owner] eq $group && \
        [$iterm getIoType] eq "INPUT"}]
      if {!$tie_output && !$spare_input} { lappend strangers [pin_name $iterm] }
    }
    foreach port [$net getBTerms] { lappend strangers "port [plain $port]" }
    if {[llength $strangers]} {
      fail "tie nets: [tie_net $group $role] also holds [join $strangers {, }]"
    }
  }
}
puts "tie nets: $tie_nets, each holding its tie cell and inputs of its own group alone"

# GROUP CENTRES
# The centre of a group is the mean of its cells' centres.
set group_centres [dict create]
set worst_spread 0.0
set worst_member ""
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  set count 0
  dict for {role inst} $members {
    if {![$inst isPlaced]} continue
    lassign [centre [$inst getBBox]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    incr count
  }
  if {!$count} continue
  set middle [list [expr {$x / $count}] [expr {$y / $count}]]
  dict set group_centres $group $middle
  dict for {role inst} $members {
    if {![$inst isPlaced]} continue
    set spread [distance [centre [$inst getBBox]] $middle]
    if {$spread > $group_radius} {
      fail [format "compact: spare_%s_%s lies %.1f um from its group's centre, over %.1f um" \
        $group $role $spread $group_radius]
    }
    if {$spread > $worst_spread} {
      set worst_spread $spread
      set worst_member "spare_${group}_$role"
    }
  }
}
puts [format "compact: largest %.1f um from a group's centre (%s, limit %.1f)" $worst_spread $worst_member $group_radius]

if {![dict size $group_centres]} {
  fail "groups: no group has a placed cell"
  puts "check_spares: $failures failures"
  exit 1
}

# Nearest group centre to a point: {group distance}.
proc nearest_group {point} {
  set best ""
  set best_distance 0.0
  dict for {group middle} $::group_centres {
    set d [distance $point $middle]
    if {$best eq "" || $d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  list $best $best_distance
}

# STANDARD CELLS
# Macros, fill, decaps, taps and ties are left out.
set excluded_types {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_count 0
set worst_cell ""
set worst_cell_distance 0.0
set worst_cell_group ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[$master getType] in $excluded_types} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} [$master getName]]} continue
  if {[dict exists $spare_names [plain $inst]]} continue
  incr cell_count
  lassign [nearest_group [centre [$inst getBBox]]] group d
  if {$d > $worst_cell_distance} {
    set worst_cell_distance $d
    set worst_cell [plain $inst]
    set worst_cell_group $group
  }
}
if {!$cell_count} {
  fail "cell distance: no placed standard cells"
} else {
  puts [format "cell distance: largest %.1f um over %d standard cells (%s to group %s, limit %.1f)" \
    $worst_cell_distance $cell_count $worst_cell $worst_cell_group $cell_limit]
  if {$worst_cell_distance > $cell_limit} {
    fail [format "cell distance: %s lies %.1f um from the nearest group (%s), over %.1f um" \
      $worst_cell $worst_cell_distance $worst_cell_group $cell_limit]
  }
}

# CLOCK PORTS
set sdc [setting SPARES_SDC "[file dirname [info script]]/../constraints/func.sdc"]
set clock_ports [dict create]
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> clock port]} {
    dict set clock_ports $clock $port
  }
}
close $sdc_file
set clocks {core_clk tapa_fclk tapb_fclk ring_clk}
foreach clock $clocks {
  if {![dict exists $clock_ports $clock]} {
    fail "leaves: $sdc creates no clock $clock"
    dict unset clock_ports $clock
  }
}

# EARLY AND LATE SINKS
# Stage one of the pass-through and the lane capture flops are the first registers that the pt_in and
# lane ports reach through combinational cells. Each such port must reach exactly one register.
set buffer_masters {^(BUF|HB|INV|CKINV)}

proc reached_registers {port_pattern} {
  global block
  set registers {}
  set ports 0
  foreach port [$block getBTerms] {
    if {![string match $port_pattern [plain $port]] || [$port getIoType] ne "INPUT"} continue
    incr ports
    set found {}
    set visited {}
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![signal_pin $iterm]} continue
        set inst [$iterm getInst]
        if {[registered $inst]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      fail "leaves: port [plain $port] reaches [llength $found] registers, not one"
    }
    lappend registers {*}$found
  }
  list $ports $registers
}

proc registered {inst} {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} { return 0 }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set apart [dict create]
foreach {label pattern} {"stage one" pt_in_* "tapa capture" tapa_lane_* "tapb capture" tapb_lane_*} {
  lassign [reached_registers $pattern] ports registers
  if {!$ports} { fail "leaves: no port $pattern" }
  foreach inst $registers { dict set apart $inst $label }
  puts "leaves: $label, [llength $registers] registers from $ports ports"
}

# CLOCK TREES
# Each tree is walked from its port through buffers, inverters and clock gates. A leaf is a net that
# holds register clock pins. It is ungated when no clock gate lies between it and the port, and is
# inverted when an odd number of inverters does, which would clock a spare flop on the other edge.
proc walk_tree {port_name} {
  global block buffer_masters apart
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return -code error "no net on port $port_name" }
  set leaves {}
  set visited {}
  set queue [list [list [$port getNet] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated inverted
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    set registers 0
    set reasons {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![signal_pin $iterm]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        dict set reasons SRAM 1
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match ICG* $name]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend queue [list [$output getNet] 1 $inverted] }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
        if {[dict exists $apart $inst]} { dict set reasons [dict get $apart $inst] 1 }
      } elseif {[regexp $buffer_masters $name]} {
        set flip [expr {[string match *INV* $name] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend queue [list [$output getNet] $gated $flip] }
        }
      }
    }
    if {$registers} {
      lappend leaves [list $net $registers $gated $inverted [dict keys $reasons]]
    }
  }
  return $leaves
}

# Pin centres of a net.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[signal_pin $iterm]} { lappend points [centre [$iterm getBBox]] }
  }
  return $points
}

set leaf_table [dict create]
set leaf_reach [dict create]
foreach clock $clocks {
  if {![dict exists $clock_ports $clock]} continue
  if {[catch {walk_tree [dict get $clock_ports $clock]} leaves]} {
    fail "leaves: $clock: $leaves"
    continue
  }
  set usable {}
  set gated 0
  set inverted 0
  set early_or_late 0
  foreach leaf $leaves {
    lassign $leaf net registers leaf_gated leaf_inverted reasons
    if {$leaf_gated} {
      incr gated
    } elseif {[llength $reasons]} {
      incr early_or_late
    } elseif {$leaf_inverted} {
      incr inverted
    } else {
      lappend usable [list $net [net_points $net]]
    }
  }
  puts "leaves: $clock, [llength $leaves] leaves: [llength $usable] ungated and balanced, $gated gated,\
    $early_or_late with stage-one, capture or SRAM pins, $inverted inverted"
  if {![llength $usable]} {
    fail "leaves: $clock has no ungated leaf of its balanced tree"
    continue
  }

  # Nearest usable leaf of each group: {net distance}.
  dict for {group middle} $group_centres {
    set best ""
    set best_distance 0.0
    foreach entry $usable {
      lassign $entry net points
      foreach point $points {
        set d [distance $point $middle]
        if {$best eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
    dict set leaf_table $group $clock [list [plain $best] $best_distance]
  }

  # Nearest group of each usable leaf, for the clocks whose trees cover their own units alone.
  set leaf_worst 0.0
  set leaf_worst_net ""
  foreach entry $usable {
    lassign $entry net points
    set best 1e9
    foreach point $points {
      set best [expr {min($best, [lindex [nearest_group $point] 1])}]
    }
    if {$best > $leaf_worst} {
      set leaf_worst $best
      set leaf_worst_net [plain $net]
    }
  }
  dict set leaf_reach $clock [list $leaf_worst $leaf_worst_net]
}

# LEAF DISTANCES
# core_clk reaches every group, so every group is held to its nearest core_clk leaf. The tap and
# ring trees cover their own units alone, so those clocks are held the other way round: every
# ungated leaf of theirs must have a group within the same distance.
foreach clock $clocks {
  if {![dict exists $leaf_reach $clock]} continue
  set worst 0.0
  set worst_group ""
  set nearest 1e9
  dict for {group row} $leaf_table {
    if {![dict exists $row $clock]} continue
    set d [lindex [dict get $row $clock] 1]
    if {$d >= $worst} {
      set worst $d
      set worst_group $group
    }
    set nearest [expr {min($nearest, $d)}]
  }
  lassign [dict get $leaf_reach $clock] reach reach_net
  puts [format "leaf %s: group to nearest leaf %.1f to %.1f um (largest at group %s), leaf to nearest group at most %.1f um (%s)" \
    $clock $nearest $worst $worst_group $reach $reach_net]
  if {$clock eq "core_clk"} {
    if {$worst > $leaf_limit} {
      fail [format "leaf core_clk: group %s lies %.1f um from its nearest ungated core_clk leaf, over %.1f um" \
        $worst_group $worst $leaf_limit]
    }
  } elseif {$reach > $leaf_limit} {
    fail [format "leaf %s: leaf %s lies %.1f um from the nearest group, over %.1f um" $clock $reach_net $reach $leaf_limit]
  }
}

# TABLE OF GROUPS
proc wrap {text {width 100}} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  join $lines \n
}

# Written only when every item holds, so that the document never shows a database that fails.
set table [setting SPARES_TABLE ""]
if {$table ne ""} {
  file delete -force $table
  if {$failures} {
    puts "check_spares: no table written"
  } else {
    set rows {}
    dict for {group middle} $group_centres {
      lassign $middle x y
      set members [dict get $groups $group]
      set row [list $group [format "%.2f, %.2f" [um $x] [um $y]] \
        [format "%d + %d ties" [expr {[dict size $members] - [llength $tie_roles]}] [llength $tie_roles]]]
      if {$used_list ne ""} {
        set cells [expr {[dict size $members] - [llength $tie_roles]}]
        set in_use {}
        foreach {role master} $contents {
          if {[dict exists $used_spares spare_${group}_$role]} { lappend in_use $role }
        }
        lappend row "[expr {$cells - [llength $in_use]}] of $cells" \
          [expr {[llength $in_use] ? [join $in_use {, }] : "none"}]
      }
      foreach clock $clocks {
        lassign [dict get $leaf_table $group $clock] net d
        lappend row $net [format %.1f $d]
      }
      lappend rows $row
    }
    set source [setting SPARES_SOURCE $::env(SPARES_DEF)]
    set run [setting SPARES_RUN ""]
    set made [expr {$run eq "" ? "" : " of run $run"}]
    set out [open $table w]
    set inputs [expr {$used_list eq "" ? $source : "$source and $used_source"}]
    puts $out ".. Generated by [setting SPARES_COMMAND {make spare-table}] (scripts/check_spares.tcl) from $inputs; do not edit."
    puts $out ""
    set title [expr {$used_list eq "" ? "Spare groups" : "Spare groups and used spares"}]
    puts $out $title
    puts $out [string repeat = [string length $title]]
    puts $out ""
    puts $out [wrap "The table lists every spare group of the database $source$made, with the centre of\
      the group, its cells and the nearest ungated leaf of each clock's balanced tree. A leaf is a clock\
      net that drives register clock pins with no clock gate between it and its port. Leaves that also\
      drive stage-one, lane capture or SRAM clock pins are left out, because those sinks are clocked\
      early or late on purpose. The distance is the straight line from the centre of the group to the\
      nearest pin on the leaf net."]
    puts $out ""
    puts $out [wrap "The tap and ring trees cover their own units alone, so a group far from those units\
      shows a long distance to their leaves. A fix in those domains uses a group near the unit: every\
      ungated leaf of the tapa_fclk, tapb_fclk and ring_clk trees has a group within\
      [format %.1f $leaf_limit] um."]
    if {$used_list ne ""} {
      puts $out ""
      puts $out [wrap "The spares that $used_source lists are in use by a fix, and their roles are\
        named under In use. Free cells counts the other spares of the group, which still hang on\
        their tie nets."]
    }
    if {$setup ne ""} {
      puts $out ""
      puts $out [wrap "The groups of this table were added in memory by [file tail $setup] and are not in the\
        database."]
    }
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    set header [list Group "Centre (um)" Cells]
    if {$used_list ne ""} { lappend header "Free cells" "In use" }
    foreach clock $clocks { lappend header "$clock leaf" "um" }
    puts $out "   * - [join $header "\n     - "]"
    foreach row $rows {
      puts $out "   * - [join $row "\n     - "]"
    }
    close $out
    puts "check_spares: table of [llength $rows] groups written to $table"
  }
}

if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: every spare group holds"
