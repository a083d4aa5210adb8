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

# STRICT QUERIES
# Each pattern of a query in the constraints must name something, not only the list as a whole.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {"-of_objects" ni $options && "-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [strict_COMMAND {*}$options -quiet $pattern]]} {
          error "check_constraints: COMMAND $pattern names nothing"
        }
      }
    }
    strict_COMMAND {*}$args
  }]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL: $message"
  exit 1
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift the FIFO
# entries behind their gates launch nothing and the next pin on each chain reads as unconstrained.
# Sign-off times these. Such an endpoint is listed apart; any other one is a fault.
proc held_open_only {name} {
  set pin [strict_get_pins -quiet $name]
  if {![llength $pin]} { set pin [strict_get_ports -quiet $name] }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {[get_property $start direction] ne "input" || [get_property $start is_port]} { return 0 }
    set gate ""
    foreach driver [strict_get_pins -quiet -of_objects [get_nets -of_objects $start] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]]} { set gate $cell }
    }
    if {$gate eq "" || [sta::pin_sim_logic_value [strict_get_pins -quiet [get_full_name $gate]/SE]] ne "1"} { return 0 }
  }
  return 1
}

estimate_parasitics -placement
set report [file rootname $::env(CHECK_DEF)].[file tail [file rootname $::env(CHECK_SDC)]].check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set stream [open $report]
set lines [split [string trim [read $stream]] \n]
close $stream
set faults {}
set held 0
foreach line $lines {
  if {[regexp {^\s+(\S+)$} $line -> name] && [held_open_only $name]} {
    incr held
  } elseif {[string trim $line] ne ""} {
    lappend faults $line
  }
}
if {[regexp {There are (\d+) unconstrained endpoints} [join $faults] -> count] && $count == $held} {
  set faults [lsearch -all -inline -not -regexp $faults {There are \d+ unconstrained endpoints}]
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  puts "FAIL: [file tail $::env(CHECK_SDC)] leaves endpoints or clocks unconstrained, see $report"
  exit 1
}
puts "check_constraints: [file tail $::env(CHECK_SDC)] names nothing that is missing and leaves no endpoint unconstrained ($held behind clock gates held open)"
