set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CHECK_DEF)

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "[file dirname [info script]]/../constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# A routed design is extracted. The timer sees an extraction only through a SPEF, so it is written
# beside the DEF and read back. A placed design, such as a test case, gets the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_DEF)].clock_trees.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# LIMITS IN PS, SS CORNER
set lane_insertion_limit 120.0
set lane_spread_limit 30.0
set core_insertion_limit 350.0
set core_skew_limit 80.0

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Late arrival of the rising edge of a clock at a pin, in ps from the clock's source.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    error "no rising $clock edge at [get_full_name $pin]: [string trim $text]"
  }
  return $late
}

# The clock pins of the given cells.
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# Rising arrivals of a clock at pins as {arrival name} pairs, earliest first. A pin that the clock does
# not reach stops the judgement with a failure.
proc arrivals {pins clock} {
  set arrivals {}
  foreach pin $pins {
    if {[catch {lappend arrivals [list [rise_arrival $pin $clock] [get_full_name $pin]]} message]} {
      fail $message
      return -code error $message
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# Prints insertion and spread (or skew) of sorted arrivals and checks them against the two limits.
proc judge {label arrivals insertion_limit spread_limit {spread_word spread}} {
  if {![llength $arrivals]} {
    fail "$label has no sinks"
    return
  }
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set spread [expr {$latest - $earliest}]
  puts [format "%-16s %5d sinks  insertion %6.1f ps (limit %5.1f)  %s %6.1f ps (limit %5.1f)" \
    $label [llength $arrivals] $latest $insertion_limit $spread_word $spread $spread_limit]
  puts "  earliest $first, latest $last"
  if {$latest > $insertion_limit} {
    fail "$label insertion delay [format %.1f $latest] ps over $insertion_limit ps"
  }
  if {$spread > $spread_limit} {
    fail "$label $spread_word [format %.1f $spread] ps over $spread_limit ps"
  }
}

# LANE CAPTURE FLOPS
# The capture flops are the registers that the lane pins reach.
foreach lane {tapa tapb} {
  set ports [get_ports -quiet ${lane}_lane_*]
  set cells {}
  if {[llength $ports]} {
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  if {![catch {arrivals [clock_pins [lsort -unique $cells]] ${lane}_fclk} lane_arrivals]} {
    judge "$lane capture" $lane_arrivals $lane_insertion_limit $lane_spread_limit
  }
}

# CORE REGISTERS AND SRAMS
# Insertion delay and skew are judged over every core_clk sink, the SRAM clock pins and the early groups
# included. Stage one of the pass-through and the SRAMs of the reorder buffers and the key table are
# clocked early on purpose, so each group is printed on a line of its own, and stage one is held to the
# sign-off window for port registers (5% of the period from the mean arrival) as well.
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  dict set core_pins [get_full_name $pin] $pin
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [get_cells [$inst getName]] }
}
set sram_pins [clock_pins $srams]
if {[llength $sram_pins] != [llength $srams]} {
  fail "[llength $srams] SRAMs show [llength $sram_pins] clock pins"
}
set sram_names {}
foreach pin $sram_pins {
  dict set core_pins [get_full_name $pin] $pin
  lappend sram_names [get_full_name $pin]
}

set balanced {}
set stage_one {}
set early_srams {}
set other_srams {}
dict for {name pin} $core_pins {
  if {$name in $sram_names} {
    if {[regexp {^u_(reorder_[ab]|key_table)/} $name]} {
      lappend early_srams $pin
    } else {
      lappend other_srams $pin
    }
  } elseif {[string match "u_pass_through/pt_stage1*" $name]} {
    lappend stage_one $pin
  } else {
    lappend balanced $pin
  }
}

# Stage one holds one flop for each pt_in bit.
set pt_in_ports [get_ports -quiet pt_in_*]
if {![llength $stage_one] || [llength $stage_one] != [llength $pt_in_ports]} {
  fail "[llength $stage_one] stage-one flops for [llength $pt_in_ports] pt_in ports"
}
if {[llength $early_srams] != 8 || [llength $other_srams] != 2} {
  fail "[llength $early_srams] early and [llength $other_srams] other SRAMs, not 8 and 2"
}

if {![catch {arrivals [dict values $core_pins] core_clk} core_arrivals]} {
  judge "core_clk" $core_arrivals $core_insertion_limit $core_skew_limit skew
  set arrival_of [dict create {*}[concat {*}[lmap pair $core_arrivals {lreverse $pair}]]]
  foreach {label group} [list "core flops" $balanced "core stage one" $stage_one \
      "core early SRAMs" $early_srams "core other SRAMs" $other_srams] {
    set times [lsort -real [lmap pin $group {dict get $arrival_of [get_full_name $pin]}]]
    if {![llength $times]} {
      puts [format "%-16s %5d sinks" $label 0]
      continue
    }
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    puts [format "%-16s %5d sinks  arrival %6.1f to %6.1f ps  spread %6.1f ps" \
      $label [llength $times] $earliest $latest [expr {$latest - $earliest}]]
  }
}

# The window counts from the mean arrival without derates, and the arrivals above carry the late
# derate of the constraints.
set late_derate 1.05
set mean [mean_clock_arrival core_clk]
set window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set offsets {}
foreach pin $stage_one {
  lappend offsets [expr {[rise_arrival $pin core_clk] / $late_derate - $mean}]
}
set offsets [lsort -real $offsets]
puts [format "stage one        %5d sinks  %6.1f to %6.1f ps from the mean arrival of %.1f ps (window %.1f)" \
  [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean $window]
if {abs([lindex $offsets 0]) > $window || abs([lindex $offsets end]) > $window} {
  fail "stage one lies outside the window of [format %.1f $window] ps around the mean arrival"
}

if {$failures} {
  puts "check_clock_trees: $failures failures"
  exit 1
}
puts "check_clock_trees: every clock target holds at SS"
