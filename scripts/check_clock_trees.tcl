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

# Prints insertion and spread (or skew) over pins and checks them against the two limits.
proc judge {label pins clock insertion_limit spread_limit {spread_word spread}} {
  if {![llength $pins]} {
    fail "$label has no sinks"
    return
  }
  set arrivals {}
  foreach pin $pins {
    if {[catch {lappend arrivals [list [rise_arrival $pin $clock] [get_full_name $pin]]} message]} {
      fail $message
      return
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set spread [expr {$latest - $earliest}]
  puts [format "%-16s %5d sinks  insertion %6.1f ps (limit %5.1f)  %s %6.1f ps (limit %5.1f)" \
    $label [llength $pins] $latest $insertion_limit $spread_word $spread $spread_limit]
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
  judge "$lane capture" [clock_pins [lsort -unique $cells]] ${lane}_fclk $lane_insertion_limit $lane_spread_limit
}

# CORE REGISTERS AND SRAMS
# Stage one of the pass-through and the SRAMs of the reorder buffers and the key table are clocked
# early on purpose. They are judged apart from the balanced tree: stage one within the sign-off window
# for port registers (5% of the period from the mean arrival), the eight SRAMs as a group of their own.
set core_pins [all_registers -clock core_clk -clock_pins -edge_triggered]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [get_cells [$inst getName]] }
}
set sram_pins [clock_pins $srams]
if {[llength $sram_pins] != [llength $srams]} {
  fail "[llength $srams] SRAMs show [llength $sram_pins] clock pins"
}
set balanced {}
set stage_one {}
set early_srams {}
foreach pin $core_pins {
  if {[string match "u_pass_through/pt_stage1*" [get_full_name $pin]]} {
    lappend stage_one $pin
  } else {
    lappend balanced $pin
  }
}
foreach pin $sram_pins {
  if {[regexp {^u_(reorder_[ab]|key_table)/} [get_full_name $pin]]} {
    lappend early_srams $pin
  } elseif {$pin ni $balanced} {
    lappend balanced $pin
  }
}
if {[llength $stage_one] != 552 || [llength $early_srams] != 8} {
  fail "[llength $stage_one] stage-one flops and [llength $early_srams] early SRAMs, not 552 and 8"
}
puts "core_clk sinks include [expr {[llength $sram_pins] - [llength $early_srams]}] SRAM clock pins"
judge "core_clk" $balanced core_clk $core_insertion_limit $core_skew_limit skew
judge "early SRAMs" $early_srams core_clk $core_insertion_limit $core_skew_limit skew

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
