set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures failures"
    exit 1
  }
  puts "$name: done"
}

# CLASSES
# Each class is {name label checks from to}, a side being a list of {kind pattern...} terms. The
# crossings repeat the -to lists of the bounds in constraints/func.sdc and are timed for setup alone,
# because their hold is false.
set func_classes {
  {core_register {register to register on core_clk} {setup hold}
    {{flop_clocks core_clk}} {{flops core_clk}}}
  {key_compare {key table SRAM read into the key compare} {setup hold}
    {{pins u_key_table/u_way*/u_macro/clk}} {{registers u_key_table/*}}}
  {reorder_heads {reorder-buffer SRAM read and FIFO bypass into the head registers} {setup hold}
    {{pins u_reorder_*/u_ram_*/u_macro/clk} {register_clocks u_tap*_fifo/rd_data*}} {{registers u_reorder_*/head*}}}
  {conn_read {connection SRAM read into stage C3} {setup hold}
    {{pins u_conn_update/u_bank*/u_macro/clk}} {{registers u_conn_update/c3_data*}}}
  {conn_update {connection update from stage C3 into the C4 record} {setup hold}
    {{register_clocks u_conn_update/c3_*}} {{registers u_conn_update/c4_result*}}}
  {conn_loop {connection C4 record back into itself} {setup hold}
    {{register_clocks u_conn_update/c4_result*}} {{registers u_conn_update/c4_result*}}}
  {conn_write {connection SRAM write data} {setup hold}
    {} {{pins u_conn_update/u_bank*/u_macro/wd_in*}}}
  {sram_write {every SRAM macro input} {setup hold}
    {} {{sram_inputs *}}}
  {pt_in {pass-through inputs} {setup hold}
    {{ports pt_in_data[*] pt_in_ctrl[*]}} {}}
  {pt_out {pass-through outputs} {setup hold}
    {} {{ports pt_out_data[*] pt_out_ctrl[*]}}}
  {rec_out {record outputs} {setup hold}
    {} {{ports rec_data[*] rec_valid}}}
  {rec_ready {record ready input} {setup hold}
    {{ports rec_ready}} {}}
  {ring_in {ring inputs} {setup hold}
    {{ports ring_in_data[*] ring_in_valid}} {}}
  {ring_out {ring outputs} {setup hold}
    {} {{ports ring_out_data[*] ring_out_valid}}}
  {tapa_lane {lane A inputs} {setup hold}
    {{ports tapa_lane_data[*] tapa_lane_valid tapa_lane_first}} {}}
  {tapb_lane {lane B inputs} {setup hold}
    {{ports tapb_lane_data[*] tapb_lane_valid tapb_lane_first}} {}}
  {tapa_core {bound from lane A to the core} {setup}
    {{clock tapa_fclk}}
    {{cells u_tapa_fifo/u_wr_gray_sync/stage1* u_tapa_fifo/u_event_sync/stage1* u_tapa_fifo/u_tap_state_sync/stage1* u_tapa_fifo/rd_data*}}}
  {core_tapa {bound from the core to lane A} {setup}
    {{clock core_clk}} {{cells u_tapa_fifo/u_rd_gray_sync/stage1* u_tapa_fifo/u_clear_sync/stage1*}}}
  {tapb_core {bound from lane B to the core} {setup}
    {{clock tapb_fclk}}
    {{cells u_tapb_fifo/u_wr_gray_sync/stage1* u_tapb_fifo/u_event_sync/stage1* u_tapb_fifo/u_tap_state_sync/stage1* u_tapb_fifo/rd_data*}}}
  {core_tapb {bound from the core to lane B} {setup}
    {{clock core_clk}} {{cells u_tapb_fifo/u_rd_gray_sync/stage1* u_tapb_fifo/u_clear_sync/stage1*}}}
  {ring_core {bound from the ring to the core} {setup}
    {{clock ring_clk}}
    {{cells u_control_regs/u_ring_sync/stage1* u_control_regs/access_write* u_control_regs/access_address* u_control_regs/access_wdata*}}}
  {core_ring {bound from the core to the ring} {setup}
    {{clock core_clk}} {{cells u_ring_node/u_ack_sync/stage1* u_ring_node/answer_data*}}}
  {resets {bound from the reset inputs} {setup}
    {{ports core_rst_n tapa_rst_n tapb_rst_n ring_rst_n}} {}}
  {scan_out {bound to the chain outputs} {setup}
    {} {{ports scan_out[*]}}}
  {all {every endpoint} {setup hold} {} {}}
}
set shift_classes {
  {all {every endpoint} {setup hold} {} {}}
}
if {[info exists ::env(PATHS_EXTRA)] && $::env(PATHS_EXTRA) ne ""} {
  source $::env(PATHS_EXTRA)
}

# One term of a side as timer objects, an error where it names nothing. Registers and register clocks
# take the edge-triggered registers under instance patterns, flops and flop clocks those of a clock,
# and neither takes the SRAM macros.
proc side_objects {term} {
  set patterns [lassign $term kind]
  switch -- $kind {
    ports { set objects [get_ports -quiet $patterns] }
    pins { set objects [get_pins -quiet $patterns] }
    cells { set objects [get_cells -quiet $patterns] }
    clock { set objects [get_clocks -quiet $patterns] }
    flops - flop_clocks {
      set option [expr {$kind eq "flops" ? "-data_pins" : "-clock_pins"}]
      set objects [lmap pin [all_registers -clock $patterns $option -edge_triggered] {
        if {[on_macro $pin]} continue
        set pin
      }]
    }
    registers - register_clocks {
      set pins [expr {$kind eq "registers" ? $::register_data_pins : $::register_clock_pins}]
      set objects [lmap pin $pins {
        set name [get_full_name $pin]
        if {![matches_any [file dirname $name] $patterns]} continue
        set pin
      }]
    }
    sram_inputs {
      set objects {}
      foreach cell [get_cells -quiet $patterns] {
        if {![string match fakeram_* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin is_clock]} continue
          lappend objects $pin
        }
      }
    }
    default { error "unknown kind $kind" }
  }
  if {![llength $objects]} { error "$kind $patterns match nothing" }
  return $objects
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc on_macro {pin} {
  string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]
}

# The options of one side, {} for an open side.
proc side_options {option terms} {
  if {![llength $terms]} { return {} }
  set objects {}
  foreach term $terms { lappend objects {*}[side_objects $term] }
  list $option $objects
}

# Instance (master) at each step of a data path, the master without its library suffix.
proc path_cells {path_end} {
  set cells {}
  set last ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      set step [get_full_name $pin]
    } else {
      set cell [get_cells -of_objects $pin]
      set master [string map {_ASAP7_75t {}} [get_property $cell ref_name]]
      set step "[get_full_name $cell] ($master)"
    }
    if {$step ne $last} { lappend cells $step }
    set last $step
  }
  return $cells
}

proc record {args} {
  puts $::results [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

proc elapsed {step} {
  set now [clock milliseconds]
  record time $step [format %.0f [expr {($now - $::clock_mark) / 1000.0}]]
  set ::clock_mark $now
}

# REPORT
# Without a session of the timer, the script writes the report from the result files.
if {[info exists ::env(PATHS_REPORT)]} {
  set sessions {func SS func FF shift SS shift FF}
  set found {}
  foreach {mode corner} $sessions {
    set file $::env(PATHS_RESULTS)/${mode}_$corner.tsv
    if {[catch {open $file} stream]} {
      fail "$mode at $corner: cannot read $file"
      continue
    }
    set complete 0
    set number 0
    foreach line [split [read $stream] \n] {
      incr number
      if {$line eq ""} continue
      set fields [split $line \t]
      switch -- [lindex $fields 0]/[llength $fields] {
        session/4 { lassign $fields -> - - threads }
        class/6 { dict set found classes $mode [lindex $fields 1] [lrange $fields 2 end] }
        path/8 {
          lassign $fields -> name check slack start end clock cells
          if {![string is double -strict $slack]} {
            fail "$file line $number: slack '$slack' is no number"
            continue
          }
          dict set found paths $mode $name $check [list $slack $start $end $clock $cells]
        }
        time/3 { dict set found times $mode $corner [lindex $fields 1] [lindex $fields 2] }
        annotation/2 { dict set found annotation $corner [lindex $fields 1] }
        complete/1 { set complete 1 }
        default { fail "$file line $number is not a result line: [string range $line 0 80]" }
      }
    }
    close $stream
    if {!$complete} { fail "$mode at $corner: $file ends before the session completed" }
  }

  # Every class of each mode has a path for each of its checks, from the session of its corner.
  foreach mode {func shift} {
    if {![dict exists $found classes $mode]} {
      fail "$mode: no classes recorded"
      continue
    }
    dict for {name class} [dict get $found classes $mode] {
      foreach check [lindex $class 1] {
        if {![dict exists $found paths $mode $name $check]} { fail "$mode $name: no $check path recorded" }
      }
    }
  }
  finish "path_classes report"

  proc slack_text {mode name check} {
    if {![dict exists $::found paths $mode $name $check]} { return "false path" }
    format %+.1f [lindex [dict get $::found paths $mode $name $check] 0]
  }

  # A paragraph in lines of at most 100 characters.
  proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
      if {$line ne "" && [string length "$line $word"] > 100} {
        lappend lines $line
        set line $word
      } else {
        set line [string trim "$line $word"]
      }
    }
    lappend lines $line
    return "[join $lines \n]\n"
  }

  # Cells of a path as an indented block, in lines of at most 100 characters.
  proc cell_block {cells} {
    set lines {}
    set line ""
    foreach cell $cells {
      if {$line ne "" && [string length "$line > $cell"] > 92} {
        lappend lines "$line >"
        set line "  $cell"
      } else {
        set line [expr {$line eq "" ? $cell : "$line > $cell"}]
      }
    }
    lappend lines $line
    return "::\n\n[join [lmap line $lines { string cat "   " $line }] \n]\n"
  }

  proc side_text {terms} {
    if {![llength $terms]} { return any }
    set words {
      ports ports pins pins cells cells clock {clock}
      flops {data pins of the flops of} flop_clocks {clock pins of the flops of}
      registers {data pins of the registers} register_clocks {clock pins of the registers}
      sram_inputs {inputs of the SRAM macros}
    }
    join [lmap term $terms {
      set patterns [lmap pattern [lrange $term 1 end] { string cat `` $pattern `` }]
      string cat [dict get $words [lindex $term 0]] " " [join $patterns ", "]
    }] "; "
  }

  proc table {header rows} {
    set text [list ".. list-table::" "   :header-rows: 1" ""]
    foreach row [linsert $rows 0 $header] {
      set mark "*"
      foreach cell $row {
        lappend text "   $mark - $cell"
        set mark " "
      }
    }
    return "[join $text \n]\n"
  }

  set run $::env(PATHS_RUN)
  set commit $::env(PATHS_COMMIT)
  set title "Worst paths by class, run $run"
  set text [list "$title\n[string repeat = [string length $title]]\n"]
  lappend text [paragraph "This file is generated by ``make path-classes`` from the routed database of run $run\
    (commit $commit) and the parasitics that the sign-off command extracted from it. It is not edited\
    by hand."]
  lappend text [paragraph "Every class is timed at one corner per session of the timer. Setup is timed at SS\
    with the SS libraries and SS parasitics alone, and hold at FF with the FF libraries and FF parasitics\
    alone. Func mode reads the func constraints and shift mode the shift constraints, both after the\
    clock tree and with propagated clocks. The clock gate libraries are read without the condition of\
    their CLK to GCLK fall arc, because the timer otherwise drops the rising edge through every clock\
    gate once scan_en holds that condition true in shift mode. Slacks are in ps."]

  lappend text "Every endpoint\n--------------\n"
  lappend text [paragraph "The worst slack of each session over every endpoint, to be set against the\
    sign-off command's own figures for the same run."]
  set rows {}
  foreach mode {func shift} {
    lappend rows [list $mode [slack_text $mode all setup] ``[lindex [dict get $found paths $mode all setup] 2]`` \
      [slack_text $mode all hold] ``[lindex [dict get $found paths $mode all hold] 2]``]
  }
  lappend text [table {Mode {Setup at SS} {Setup endpoint} {Hold at FF} {Hold endpoint}} $rows]

  lappend text "Classes in func mode\n--------------------\n"
  lappend text [paragraph "The crossing bounds (set_max_delay -ignore_clock_latency) carry no hold relation,\
    so only their setup is timed. A hold path that ends at an SI pin is a link of a scan chain, which\
    func mode still times."]
  set rows {}
  dict for {name class} [dict get $found classes func] {
    if {$name eq "all"} continue
    lappend rows [list $name [lindex $class 0] [slack_text func $name setup] [slack_text func $name hold]]
  }
  lappend text [table {Class Paths {Setup at SS} {Hold at FF}} $rows]

  lappend text "Class definitions\n-----------------\n"
  lappend text [paragraph "A class holds the paths from and to the objects below, named as in the\
    routed netlist. The flops of a clock leave out the SRAM macros, and the inputs of the SRAM macros\
    leave out their clock pins."]
  lappend text [paragraph "The connection classes are taken from the read-modify-write loop of the\
    connection update. The bank read data is registered in ``c3_data``. The update takes ``c3_data``,\
    or ``c4_result`` itself when the record is still in stage C4, and writes ``c4_result``, which\
    reaches the bank write data through the write buffer. The crossing classes repeat the targets of\
    the bounds in the func constraints."]
  set rows {}
  dict for {name class} [dict get $found classes func] {
    if {$name eq "all"} continue
    lassign $class - - from to
    lappend rows [list $name [side_text $from] [side_text $to]]
  }
  lappend text [table {Class From To} $rows]

  lappend text "Paths\n-----\n"
  lappend text [paragraph "The worst path of each class and check, with the cells of its data path in order.\
    Masters are given without the kit's ``_ASAP7_75t`` in their names. The full reports with the clock\
    paths are written beside the result files."]
  foreach mode {func shift} {
    dict for {name class} [dict get $found classes $mode] {
      foreach check [lindex $class 1] {
        lassign [dict get $found paths $mode $name $check] slack start end clock cells
        set corner [expr {$check eq "setup" ? "SS" : "FF"}]
        lappend text [paragraph "$mode $name, $check at $corner: [format %+.1f $slack] ps from ``$start``\
          to ``$end``, captured by $clock."]
        lappend text [cell_block [split $cells |]]
      }
    }
  }

  lappend text "Sessions\n--------\n"
  lappend text [paragraph "Wall time of each step in seconds, with $threads threads a session and the four\
    sessions side by side. The drivers without parasitics drive no load, which the\
    session checks."]
  set rows {}
  foreach {mode corner} $sessions {
    set times [dict get $found times $mode $corner]
    lappend rows [concat [list "$mode at $corner"] [lmap step {read constraints timing classes} { dict get $times $step }] \
      [list [dict get $found annotation $corner]]]
  }
  lappend text [table {Session Read Constraints Timing Classes {Unannotated drivers}} $rows]

  set stream [open $::env(PATHS_REPORT).new w]
  puts -nonewline $stream [join $text \n]
  close $stream
  file rename -force $::env(PATHS_REPORT).new $::env(PATHS_REPORT)
  puts "path_classes: wrote $::env(PATHS_REPORT)"
  exit 0
}

# SESSION
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check [dict get {SS setup FF hold} $corner]
set out $::env(PATHS_OUT)
file mkdir [file dirname $out]
file delete $out
set results [open $out.new w]
set clock_mark [clock milliseconds]
record session $mode $corner $::env(PATHS_THREADS)

# LIBRARIES AND LAYOUT
# One corner alone. Each family is named with its release, because the RVT FF set holds two SIMPLE
# libraries.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# The kit's clock gates (ICG*) time the fall from CLK to GCLK under the condition (ENA) + (!ENA * SE)
# beside an unconditional arc. Once a constant makes the condition true, as scan_en does in shift mode,
# the timer disables the unconditional arc and with it the rising edge of every gated clock. The SEQ
# libraries are therefore read from a copy without that condition, one for each ICG cell.
set liberty_copy [file rootname $out]_liberty
file mkdir $liberty_copy
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      fail "$family $vt $corner: [llength $library] libraries"
      finish path_classes
    }
    if {$family eq "SEQ"} {
      set stream [open $library]
      set lines [split [read $stream] \n]
      close $stream
      set kept {}
      set dropped 0
      set previous ""
      foreach line $lines {
        if {[string trim $previous] eq "timing_type : combinational_fall;" &&
            [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
          incr dropped
        } else {
          lappend kept $line
        }
        set previous $line
      }
      set gates [llength [regexp -all -inline {cell \(ICG} [join $lines \n]]]
      if {$dropped != $gates || !$gates} {
        fail "[file tail $library]: $dropped clock gate conditions dropped for $gates clock gates"
        finish path_classes
      }
      set library $liberty_copy/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream [join $kept \n]
      close $stream
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(PATHS_DEF)

set spef $::env(PATHS_PARASITICS)/$corner.spef
if {![file readable $spef] || [file size $spef] == 0} {
  fail "$spef is missing or empty"
  finish path_classes
}
read_spef $spef

# Only drivers without a load may lack parasitics (unused SRAM read bits, for one).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> unannotated listed partial]} {
  fail "parasitic annotation not understood: [string range [string trim $annotation] 0 200]"
  finish path_classes
}
set drivers [regexp -all -inline {\S+} $listed]
if {[llength $drivers] != $unannotated} {
  fail "parasitic annotation lists [llength $drivers] of $unannotated unannotated drivers"
}
foreach driver $drivers {
  set object [get_pins -quiet $driver]
  if {$object eq ""} { set object [get_ports -quiet $driver] }
  if {$object eq ""} {
    fail "unannotated driver $driver is not in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    fail "$driver drives a load but has no parasitics in $spef"
  }
}
if {$partial} { fail "$partial drivers have loads without parasitics in $spef" }
record annotation $unannotated
elapsed read

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The clocks are unrelated, and every search would repeat that they share no period.
suppress_message STA 1010
elapsed constraints

# TIMING
set register_data_pins [lmap pin [all_registers -data_pins -edge_triggered] {
  if {[on_macro $pin]} continue
  set pin
}]
set register_clock_pins [lmap pin [all_registers -clock_pins -edge_triggered] {
  if {[on_macro $pin]} continue
  set pin
}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
elapsed timing

# CLASSES
# PATHS_OVERRIDE replaces sides of classes ({name from|to terms ...}), and PATHS_ONLY keeps the
# named classes alone.
set classes [set ${mode}_classes]
if {[info exists ::env(PATHS_OVERRIDE)]} {
  foreach {name side terms} $::env(PATHS_OVERRIDE) {
    set index [lsearch -index 0 $classes $name]
    if {$index < 0} {
      fail "override names no class $name"
      continue
    }
    set position [lsearch {from to} $side]
    if {$position < 0} {
      fail "override of $name names no side $side"
      continue
    }
    lset classes $index [expr {$position + 3}] $terms
  }
}
if {[info exists ::env(PATHS_ONLY)]} {
  set classes [lmap class $classes {
    if {[lindex $class 0] ni $::env(PATHS_ONLY)} continue
    set class
  }]
}

set report $out.rpt
file delete $report
set delay [dict get {setup max hold min} $check]
foreach class $classes {
  lassign $class name label checks from to
  record class $name $label $checks $from $to
  foreach word $checks {
    if {$word ni {setup hold}} { fail "$name: unknown check $word" }
  }
  if {$check ni $checks} continue
  if {[catch {
    set options [concat [side_options -from $from] [side_options -to $to]]
  } message]} {
    fail "$name: $message"
    continue
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$options] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
  }
  if {$worst eq ""} {
    fail "$name: no $check path"
    continue
  }
  set slack [get_property $worst slack]
  if {![string is double -strict $slack]} {
    fail "$name: $check slack '$slack' is no number"
    continue
  }
  set clock [get_property $worst endpoint_clock]
  set clock [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
  set cells [path_cells $worst]
  record path $name $check $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] $clock [join $cells |]
  puts [format "%-12s %-5s %8.1f ps  %s -> %s" $name $check $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  set stream [open $report a]
  puts $stream "$mode $name $check at $corner"
  close $stream
  report_checks -path_delay $delay {*}$options -format full_clock_expanded -fields {input_pin} -digits 1 >> $report
}
elapsed classes

if {!$failures} { record complete }
close $results
file rename -force $out.new $out
finish path_classes
