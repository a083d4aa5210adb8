set project [file normalize [file join [file dirname [info script]] ..]]
set all_checks {outline utilization macros pins bands chains scan_enable layers vt}

# SETTINGS
set settings {}
set stream [open $project/flow/config.mk]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream

# DESIGN
# The flow sets ::floorplan_checks and sources this file on its loaded design. Alone, the file reads
# the DEF of CHECK_DEF and runs the checks of CHECK_ITEMS, or all of them.
if {[info exists ::floorplan_checks]} {
  set checks $::floorplan_checks
  set standalone 0
} else {
  set standalone 1
  set def $::env(CHECK_DEF)
  set checks $all_checks
  if {[info exists ::env(CHECK_ITEMS)]} { set checks $::env(CHECK_ITEMS) }
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $def
}
source $project/flow/scan_util.tcl
source $project/flow/pin_order.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set failed_keys {}

# A miss that stands in signoff/pending under its key is reported there and does not fail the check.
set pending {}
if {[file exists $project/signoff/pending]} {
  set stream [open $project/signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(floorplan_\w+)\s} $line -> key]} { lappend pending $key }
  }
  close $stream
}

proc um {value} { expr {$value / $::dbu} }
proc fail {key text} {
  lappend ::failed_keys $key
  if {$key in $::pending} {
    puts "PENDING ($key): $text"
  } else {
    lappend ::failures $text
    puts "FAIL: $text"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# OUTLINE
if {"outline" in $checks} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.5) > 0.001} {
    fail floorplan_outline "outline: die is [um [$die dx]] by [um [$die dy]] um, a ratio of [format %.4f $ratio], not 3:2"
  }
  set wanted [dict get $settings DIE_AREA]
  set found [list 0 0 [um [$die dx]] [um [$die dy]]]
  foreach a $wanted b $found {
    if {abs($a - $b) > 0.001} {
      fail floorplan_outline "outline: die $found differs from DIE_AREA $wanted"
      break
    }
  }
}

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {"utilization" in $checks} {
  set start [expr {([dict get $settings FLOORPLAN_CELL_AREA] + $macro_area) / $core_area}]
  if {abs($start - 0.52) > 0.005} {
    fail floorplan_utilization "utilization: the outline gives [format %.1f [expr {100 * $start}]]% from the synthesized netlist, not 52%"
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed [expr {($cell_area + $macro_area) / $core_area}]
  puts "utilization: [format %.1f [expr {100 * $start}]]% from the synthesized netlist, [format %.1f [expr {100 * $placed}]]% now"
  if {$placed > [dict get $settings PLACE_DENSITY]} {
    fail floorplan_utilization "utilization: [format %.1f [expr {100 * $placed}]]% is over the placement density of [dict get $settings PLACE_DENSITY]"
  }
}

# MACROS
# Ten SRAMs in a north and a south row, each 5 um inside its core edge. R0 turns the pin edge west and
# MY east. Side by side, macros keep 10 um where a pin edge faces the other and 5 um elsewhere, and
# no north 256x128 shares an x range with a south one.
if {"macros" in $checks} {
  set count(fakeram_256x128) 0
  set count(fakeram_256x64) 0
  set row_height 0.27
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    incr count($master)
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      fail floorplan_macros "macros: $name stands in $orient, not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail floorplan_macros "macros: $name lies outside the core"
    }
    set below [um [expr {[$box yMin] - [$core yMin]}]]
    set above [um [expr {[$core yMax] - [$box yMax]}]]
    if {!($above >= 5.0 && $above < 5.0 + $row_height) && !($below >= 5.0 && $below < 5.0 + $row_height)} {
      fail floorplan_macros "macros: $name is [format %.2f $above] um below the core top and [format %.2f $below] um above its bottom, in neither row"
    }
  }
  if {$count(fakeram_256x128) != 8 || $count(fakeram_256x64) != 2} {
    fail floorplan_macros "macros: $count(fakeram_256x128) of 256x128 and $count(fakeram_256x64) of 256x64, not 8 and 2"
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] <= [$b xMin]} {
        set west $first
        set east $second
      } else {
        set west $second
        set east $first
      }
      set gap_x [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      set gap_y [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
      set names "[$first getName] and [$second getName]"
      if {$gap_x < 0 && $gap_y < 0} {
        fail floorplan_macros "macros: $names overlap"
        continue
      }
      if {$gap_x < 0 && $gap_y < 5.0} {
        fail floorplan_macros "macros: $names stand [format %.2f $gap_y] um apart, under 5 um"
      }
      if {$gap_y < 0} {
        set facing [expr {[$west getOrient] eq "MY" || [$east getOrient] eq "R0"}]
        set least [expr {$facing ? 10.0 : 5.0}]
        if {$gap_x < $least} {
          fail floorplan_macros "macros: $names stand [format %.2f $gap_x] um apart, under $least um"
        }
      }
      if {$gap_x < 0 && [[$first getMaster] getName] eq "fakeram_256x128" && [[$second getMaster] getName] eq "fakeram_256x128"} {
        fail floorplan_macros "macros: $names share an x range"
      }
    }
  }
}

# PINS
# Every port is on the edge that the pin order gives, in that order.
if {"pins" in $checks} {
  set listed 0
  foreach edge {north south west east} {
    set previous ""
    foreach group $pin_order($edge) {
      foreach port [lindex $group 2] {
        set names {}
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
          set step [expr {$first <= $last ? 1 : -1}]
          for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        } else {
          lappend names $port
        }
        foreach name $names {
          incr listed
          set bterm [$block findBTerm $name]
          if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            fail floorplan_pins "pins: $name is not placed"
            continue
          }
          set box [[lindex [$bterm getBPins] 0] getBBox]
          switch $edge {
            north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
            south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
            west { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {-[$box yMin]}] }
            east { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {-[$box yMin]}] }
          }
          if {!$on} {
            fail floorplan_pins "pins: $name is not on the $edge edge"
          } elseif {$previous ne "" && $along <= $previous} {
            fail floorplan_pins "pins: $name is out of order on the $edge edge"
          }
          set previous $along
        }
      }
    }
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$listed != $signals} {
    fail floorplan_pins "pins: the pin order lists $listed ports, the design has $signals"
  }
}

# BANDS
# Pass-through stage one lies in the 5 um strip along the north edge and stage two along the south edge,
# each within 10 um of its pin in x. The capture flops lie within 10 um of the west core edge.
if {"bands" in $checks} {
  set strip [expr {5.0 * $dbu}]
  set reach [expr {10.0 * $dbu}]
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^pt_in_} $name]} {
      set registers [scan_loaded_registers [$bterm getNet]]
    } elseif {[regexp {^pt_out_} $name]} {
      set source [scan_source_iterm [$bterm getNet]]
      set registers [expr {$source eq "" ? {} : [list [$source getInst]]}]
    } elseif {[regexp {^tap[ab]_lane_} $name]} {
      set registers [scan_loaded_registers [$bterm getNet]]
    } else {
      continue
    }
    if {[llength $registers] != 1} {
      fail floorplan_bands "bands: $name reaches [llength $registers] registers"
      continue
    }
    set box [[lindex $registers 0] getBBox]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[regexp {^pt_in_} $name]} {
      set inside [expr {[$box yMin] >= [$core yMax] - $strip && abs([$box xMin] - [$pin xMin]) <= $reach}]
    } elseif {[regexp {^pt_out_} $name]} {
      set inside [expr {[$box yMax] <= [$core yMin] + $strip && abs([$box xMin] - [$pin xMin]) <= $reach}]
    } else {
      set inside [expr {[$box xMin] <= [$core xMin] + $reach}]
    }
    if {!$inside} {
      fail floorplan_bands "bands: the register of $name lies at ([um [$box xMin]], [um [$box yMin]]), away from its band"
    }
    incr counted
  }
  if {$counted != 2 * 552 + 2 * 98} {
    fail floorplan_bands "bands: $counted band registers, not [expr {2 * 552 + 2 * 98}]"
  }
}

# CHAINS
# Thirteen chains from scan_in to scan_out: 0 to 7 on core_clk, 8 and 9 on tapa_fclk, 10 and 11 on
# tapb_fclk, 12 on ring_clk. Every scan flop is on one chain, none crosses a domain, the chains of one
# clock hold within one flop of each other, and no synchronizer first stage is a scan flop.
# A scan flop whose clock pin a tie cell drives (a spare) cannot shift, so it must be on no chain and is
# left out of the count. The tie alone decides, never the name.
# The next scan flop of a chain and whether the chain's output port follows: both are searched from a
# net through buffers, delay cells and inverters, which hold repair puts on the chains after routing.
proc scan_next_stage {net tail} {
  set nets [list $net]
  set seen {}
  set next ""
  set reaches_tail 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    if {$net eq $tail} { set reaches_tail 1 }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $next $reaches_tail]
}

# The tie cell that drives a register's clock pin directly, or nothing.
proc scan_clock_tie {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} continue
    set cell [$driver getInst]
    if {[regexp {^TIE(LO|HI)} [[$cell getMaster] getName]]} { return [$cell getName] }
  }
  return ""
}

if {"chains" in $checks} {
  set domains {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk tapa_fclk tapa_fclk tapb_fclk tapb_fclk ring_clk}
  set on_chain 0
  set lengths {}
  array unset chained
  for {set number 0} {$number < 13} {incr number} {
    set domain [lindex $domains $number]
    set tail [[$block findBTerm "scan_out\[$number\]"] getNet]
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set length 0
    set ended 0
    while {$length <= 2000} {
      lassign [scan_next_stage $net $tail] next reaches_tail
      if {$reaches_tail && $length > 0} {
        set ended 1
        break
      }
      if {$next eq ""} break
      incr length
      set chained([$next getName]) $number
      set tie [scan_clock_tie $next]
      if {$tie ne ""} {
        fail floorplan_chains "chains: chain $number holds [$next getName], which cannot shift, its clock is tied by $tie"
      } else {
        set found [scan_clock_domain $next]
        if {$found ne $domain} {
          fail floorplan_chains "chains: chain $number reaches [$next getName] on $found"
          break
        }
      }
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    if {!$ended || $length == 0} {
      fail floorplan_chains "chains: chain $number does not run from scan_in\[$number\] to scan_out\[$number\]"
    } else {
      puts "chains: chain $number on $domain, $length flops"
      dict lappend lengths $domain $length
    }
    incr on_chain $length
  }
  dict for {domain counts} $lengths {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} {
      fail floorplan_chains "chains: the $domain chains hold [lindex $counts 0] to [lindex $counts end] flops, not within one flop"
    }
  }
  set scan_flops 0
  set left_out {}
  set unchained {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[scan_first_stage $inst]} {
      fail floorplan_chains "chains: [$inst getName] is a synchronizer first stage on a chain"
    }
    if {[info exists chained([$inst getName])]} continue
    if {[scan_clock_tie $inst] ne ""} {
      lappend left_out [$inst getName]
    } else {
      lappend unchained [$inst getName]
    }
  }
  set message "chains: [llength $left_out] scan flops with a tied clock left out"
  if {[llength $left_out]} { append message ", such as [lindex $left_out 0]" }
  puts $message
  set expected [expr {$scan_flops - [llength $left_out]}]
  if {$on_chain != $expected || [llength $unchained]} {
    set message "chains: $on_chain flops on the chains, $expected scan flops in the design besides the [llength $left_out] with a tied clock"
    if {[llength $unchained]} { append message ", [llength $unchained] on no chain such as [lindex $unchained 0]" }
    fail floorplan_chains $message
  }
}

# SCAN ENABLE
# scan_en reaches its loads through a buffer tree in which no net drives more than 64 pins. Placement
# buffers only virtually, so the tree stands from the repair after global placement on.
if {"scan_enable" in $checks} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  set widest 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {$widest > 64} {
    fail floorplan_scan_enable "scan_enable: a net of the scan_en tree drives $widest pins, over 64"
  }
}

# LAYERS
# Signals route on M2 to M7 and their pins lie there. The block's supply pins are on M9.
if {"layers" in $checks} {
  if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail floorplan_layers "layers: the flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "M9"} { fail "layers: supply pin [$bterm getName] on $layer" }
        } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
          fail floorplan_layers "layers: signal pin [$bterm getName] on $layer"
        }
      }
    }
  }
}

# THRESHOLD VOLTAGES
# SLVT cells are at most 32% of the standard cells, taps and fill aside.
if {"vt" in $checks} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  if {$cells == 0} {
    fail floorplan_vt "vt: no standard cells to count"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    puts "vt: $slvt of $cells standard cells are SLVT ([format %.1f $share]%)"
    if {$share > 32.0} {
      fail floorplan_vt "vt: SLVT share [format %.1f $share]% is over 32%"
    }
  }
}

# VERDICT
foreach key $pending {
  set section [string map {floorplan_ {}} $key]
  if {$section in $checks && $key ni $failed_keys} {
    lappend failures "the pending row $key no longer fails and must be removed"
    puts "FAIL: the pending row $key no longer fails and must be removed"
  }
}
if {[llength $failures]} {
  set text "check_floorplan: [llength $failures] failures"
  if {$standalone} {
    puts $text
    exit 1
  }
  error $text
}
puts "check_floorplan: passed ([join $checks {, }])"
