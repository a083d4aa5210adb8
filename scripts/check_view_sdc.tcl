set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set mode $::env(CHECK_MODE)
set side $::env(CHECK_SIDE)
set sdc $views/flow_stitcher_$mode.sdc
if {$side ni {layout views}} { error "check_view_sdc: CHECK_SIDE is layout or views, not $side" }

set failures 0
proc fail {message} {
  puts "FAIL: $::mode SDC: $message"
  incr ::failures
}

# Up to five lines of a list, and how many there are.
proc sample {lines} {
  set shown [join [lrange $lines 0 4] "; "]
  if {[llength $lines] > 5} { append shown " and [expr {[llength $lines] - 5}] more" }
  return $shown
}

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

# SOURCE CONSTRAINTS ON THE LAYOUT
# The reference for the view: the project's SDC of the mode on the final DEF, with the sign-off procedures that it
# sources and the tree built, as make views read it.
if {$side eq "layout"} {
  read_def $::env(CHECK_DEF)
  read_spef $views/flow_stitcher.spef
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SOURCE_SDC)
  set_propagated_clock [all_clocks]
}

# VIEW ON THE HAND-OFF NETLIST
if {$side eq "views"} {
  read_verilog $views/flow_stitcher.v
  link_design flow_stitcher

  if {![file exists $sdc] || [file size $sdc] == 0} {
    fail "[file tail $sdc] is missing or empty"
    exit 1
  }
  set file [open $sdc]
  set text [read $file]
  close $file

  # Every command must be a plain SDC command, and no line may name a file or a variable of the
  # session, because the chip team reads the view with the netlist and nothing else.
  set sdc_commands {
    current_design set_units create_clock create_generated_clock set_clock_groups set_clock_latency
    set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense set_sense
    set_clock_gating_check set_input_delay set_output_delay set_input_transition set_driving_cell
    set_load set_max_transition set_max_capacitance set_max_fanout set_fanout_load set_case_analysis
    set_logic_zero set_logic_one set_logic_dc set_disable_timing set_false_path set_max_delay
    set_min_delay set_multicycle_path group_path set_timing_derate set_data_check
    set_operating_conditions set_wire_load_model set_wire_load_mode set_max_area
  }
  set commands 0
  set foreign {}
  set outside {}
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr commands
    set command [lindex [split $line] 0]
    if {$command ni $sdc_commands} { lappend foreign $command }
    if {[regexp {(^|[\s\{\"\[])/[A-Za-z_.]|\$::|\[(source|file|exec|glob|open|info)\s} $line]} { lappend outside [string range $line 0 79] }
  }
  if {[llength $foreign]} { fail "commands that are not SDC ([llength $foreign]): [sample [lsort -unique $foreign]]" }
  if {[llength $outside]} { fail "lines that name a file or a session variable ([llength $outside]): [sample $outside]" }

  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set said [utl::teeStringEnd]
  if {$status} { fail "read_sdc stops: $message" }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL).*$} $said]
  if {[llength $warnings]} { fail "read_sdc warns ([llength $warnings]): [sample $warnings]" }
  puts "$mode SDC: $commands commands read on the hand-off netlist, [llength $warnings] warnings"
}

# CHECK_SETUP
# On the view, check_setup may list nothing that it does not list for the source on the layout. The
# names are compared without escapes, and the counts in the headings are left out.
set report $work/${mode}_${side}.check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set findings {}
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {![string is space [string index $line 0]]} { set line [regsub -all {\d+} $line N] }
  lappend findings [string map {\\ ""} [string trim $line]]
}
close $file
set findings [lsort -unique $findings]

# WORST SLACK
# With the SPEF of the views, the view on the netlist must time as the source does on the layout.
if {$side eq "views"} { read_spef $views/flow_stitcher.spef }
set slack [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set reference $work/${mode}_layout.txt
if {$side eq "layout"} {
  set file [open $reference w]
  puts $file [list $slack $findings]
  close $file
  puts [format "%s SDC: source on the layout, %d check_setup lines, setup WNS %.1f ps, hold WNS %.1f ps, setup TNS %.1f ps" \
    $mode [llength $findings] {*}$slack]
  exit 0
}

if {![file exists $reference]} {
  fail "no reference from the source constraints on the layout ($reference)"
  exit 1
}
set file [open $reference]
lassign [read $file] layout_slack layout_findings
close $file

set extra {}
foreach finding $findings {
  if {$finding ni $layout_findings} { lappend extra $finding }
}
if {[llength $extra]} { fail "check_setup lines that the source constraints do not give ([llength $extra]): [sample $extra]" }
puts "$mode SDC: [llength $findings] check_setup lines, [llength $layout_findings] from the source constraints on the layout"

foreach name {"setup WNS" "hold WNS" "setup TNS"} view $slack layout $layout_slack {
  puts [format "%s SDC: %s %.1f ps on the netlist, %.1f ps on the layout" $mode $name $view $layout]
  if {abs($view - $layout) > 0.5} {
    fail [format "%s %.1f ps on the netlist differs from %.1f ps on the layout" $name $view $layout]
  }
}

if {$failures} {
  puts "check_view_sdc: $failures failures"
  exit 1
}
puts "check_view_sdc: $mode SDC reads cleanly on the hand-off netlist and times as its source"
