set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)
set corners {slow fast typical}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Up to five names of a list, and how many there are.
proc sample {names} {
  set shown [join [lrange [lsort $names] 0 4] ", "]
  if {[llength $names] > 5} { append shown " and [expr {[llength $names] - 5}] more" }
  return $shown
}

# The names that the other list lacks.
proc absent {names others} {
  lmap name $names {
    if {$name in $others} continue
    set name
  }
}

# FILES
set files {flow_stitcher.gds flow_stitcher.lef flow_stitcher.v flow_stitcher.spef flow_stitcher_func.sdc
  flow_stitcher_shift.sdc flow_stitcher_pins.csv}
foreach corner $corners { lappend files flow_stitcher_$corner.lib }
foreach name $files {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$name is missing or empty"
  }
}

# PORTS OF THE LAYOUT
# The die and the PINS section of the final DEF, read as text.
set def [open $::env(CHECK_DEF)]
set ports {}
set section ""
while {[gets $def line] >= 0} {
  if {$section eq ""} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    }
    if {[string match "PINS *" $line]} { set section pins }
    continue
  }
  if {[string match "END PINS*" $line]} break
  if {[regexp {^\s*- (\S+) } $line -> port]} {
    dict set ports $port {direction "" use SIGNAL layers {}}
  }
  if {[regexp {\+ DIRECTION (\S+)} $line -> direction]} { dict set ports $port direction $direction }
  if {[regexp {\+ USE (\S+)} $line -> use]} { dict set ports $port use $use }
  foreach {-> layer} [regexp -all -inline {\+ LAYER (\S+)} $line] {
    set layers [dict get $ports $port layers]
    if {$layer ni $layers} { dict set ports $port layers [lsort [concat $layers $layer]] }
  }
}
close $def
if {![info exists die] || ![dict size $ports]} {
  puts "FAIL: no die area or no pins in $::env(CHECK_DEF)"
  exit 1
}
set supplies [dict keys [dict filter $ports script {name port} { expr {[dict get $port use] in {POWER GROUND}} }]]
set signals [dict keys [dict filter $ports script {name port} { expr {[dict get $port use] ni {POWER GROUND}} }]]
puts [format "layout: die %.3f x %.3f um, %d signal pins, supply pins %s" {*}$die [llength $signals] $supplies]

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
set master NULL
if {[catch {read_lef $views/flow_stitcher.lef} message]} {
  fail "the LEF does not read: $message"
} else {
  set master [[ord::get_db] findMaster flow_stitcher]
}
if {$master eq "NULL"} {
  fail "the LEF holds no macro flow_stitcher"
} else {
  set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set size [list [expr {[$master getWidth] / double($lef_units)}] [expr {[$master getHeight] / double($lef_units)}]]
  puts [format "lef: %.3f x %.3f um, %d pins" {*}$size [llength [$master getMTerms]]]
  foreach side {0 1} {
    if {abs([lindex $size $side] - [lindex $die $side]) > 0.001} {
      fail [format "LEF size %.3f x %.3f um differs from the die %.3f x %.3f um" {*}$size {*}$die]
      break
    }
  }

  set lef_pins {}
  set wrong_direction {}
  set wrong_layers {}
  foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    lappend lef_pins $name
    if {![dict exists $ports $name]} continue
    if {[$terminal getIoType] ne [dict get $ports $name direction]} { lappend wrong_direction $name }
    set layers {}
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne [dict get $ports $name layers]} { lappend wrong_layers $name }
  }
  set missing [absent [dict keys $ports] $lef_pins]
  set extra [absent $lef_pins [dict keys $ports]]
  if {[llength $missing]} { fail "LEF lacks pins of the layout ([llength $missing]): [sample $missing]" }
  if {[llength $extra]} { fail "LEF has pins that the layout lacks ([llength $extra]): [sample $extra]" }
  if {[llength $wrong_direction]} { fail "LEF pins with another direction than the layout's: [sample $wrong_direction]" }
  if {[llength $wrong_layers]} { fail "LEF pins on other layers than the layout's: [sample $wrong_layers]" }

  set obstructed {}
  foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }
  puts "lef: obstructions on [lsort -unique -dictionary $obstructed]"
}

# PIN TABLE
# The table against the abstract (ports, layer, centre within 1 nm, direction) and against the
# committed pin order (sequence, edge, and positions running along each edge in that order).
set table_path $views/flow_stitcher_pins.csv
if {$master ne "NULL" && [file exists $table_path]} {
  source $project/flow/pin_order.tcl
  set committed {}
  foreach edge {north south west east} {
    foreach group $pin_order($edge) {
      foreach port [lindex $group 2] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
          set step [expr {$first <= $last ? 1 : -1}]
          for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend committed "$bus\[$bit\]" $edge }
        } else {
          lappend committed $port $edge
        }
      }
    }
  }

  set abstract {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap pin [$terminal getMPins] { $pin getGeometry }]]
    set box [lindex $boxes 0]
    dict set abstract [$terminal getName] [list [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $lef_units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $lef_units}] \
      [string tolower [$terminal getIoType]] [llength $boxes]]
  }

  set file [open $table_path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "order,port,edge,layer,x_um,y_um,direction"} {
    fail "pin table heading is [lindex $lines 0]"
  }
  set rows {}
  set unparsed {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 7 || [lindex $fields 0] != [llength $rows] + 1
        || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
      lappend unparsed $line
      continue
    }
    lappend rows [lrange $fields 1 end]
  }
  if {[llength $unparsed]} { fail "pin table lines that do not parse ([llength $unparsed]): [sample $unparsed]" }

  set names [lmap row $rows { lindex $row 0 }]
  set missing [absent [dict keys $abstract] $names]
  set extra [absent $names [dict keys $abstract]]
  set seen {}
  set repeated {}
  foreach name $names {
    if {[dict exists $seen $name] && $name ni $repeated} { lappend repeated $name }
    dict set seen $name 1
  }
  if {[llength $missing]} { fail "pin table lacks pins of the LEF ([llength $missing]): [sample $missing]" }
  if {[llength $extra]} { fail "pin table has pins that the LEF lacks ([llength $extra]): [sample $extra]" }
  if {[llength $repeated]} { fail "pin table lists pins more than once: [sample $repeated]" }

  set wrong_layer {}
  set wrong_place {}
  set wrong_direction {}
  set one_shape 1
  foreach row $rows {
    lassign $row name edge layer x y direction
    if {![dict exists $abstract $name]} continue
    lassign [dict get $abstract $name] lef_layer lef_x lef_y lef_direction shapes
    if {$shapes != 1} { set one_shape 0 }
    if {$layer ne $lef_layer} { lappend wrong_layer $name }
    if {abs($x - $lef_x) > 0.001 || abs($y - $lef_y) > 0.001} { lappend wrong_place $name }
    if {$direction ne $lef_direction} { lappend wrong_direction $name }
  }
  if {!$one_shape} { fail "LEF pins with more than one shape, which the table cannot give" }
  if {[llength $wrong_layer]} { fail "pin table layers other than the LEF's: [sample $wrong_layer]" }
  if {[llength $wrong_place]} { fail "pin table positions off the LEF's by more than 1 nm ([llength $wrong_place]): [sample $wrong_place]" }
  if {[llength $wrong_direction]} { fail "pin table directions other than the LEF's: [sample $wrong_direction]" }

  # Committed order
  set committed_names [dict keys $committed]
  set first_difference ""
  for {set index 0} {$index < max([llength $names], [llength $committed_names])} {incr index} {
    set name [lindex $names $index]
    set expected [lindex $committed_names $index]
    if {$name ne $expected} {
      set first_difference "row [expr {$index + 1}] holds '$name' where the pin order has '$expected'"
      break
    }
  }
  if {$first_difference ne ""} { fail "pin table is not in the committed order: $first_difference" }
  set wrong_edge {}
  set out_of_order {}
  set previous {}
  foreach row $rows {
    lassign $row name edge layer x y
    if {![dict exists $committed $name]} continue
    set committed_edge [dict get $committed $name]
    if {$edge ne $committed_edge} { lappend wrong_edge $name }
    set along [expr {$committed_edge in {north south} ? $x : -$y}]
    if {[lindex $previous 0] eq $committed_edge && $along <= [lindex $previous 1]} { lappend out_of_order $name }
    set previous [list $committed_edge $along]
  }
  if {[llength $wrong_edge]} { fail "pin table edges other than the committed ones: [sample $wrong_edge]" }
  if {[llength $out_of_order]} { fail "pins out of the committed order along their edge: [sample $out_of_order]" }
  puts "pins: [llength $rows] rows, [llength [dict keys $abstract]] signal pins in the LEF, [llength $committed_names] in the pin order"
}

# TIMING MODELS
proc library_names {} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} { lappend names [[$libraries next] name] }
  $libraries finish
  return $names
}

# The bits of a model's ports, each with its direction, and its supply pins.
proc model_ports {cell} {
  set bits {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set bits [$bit name] [get_property $bit direction]
      }
      $members finish
    } else {
      dict set bits [$port name] [get_property $port direction]
    }
  }
  $iterator finish
  return [list $bits $supplies]
}

# The late clock-to-output of rec_valid from core_clk at the first point of its tables, the larger of
# rise and fall. The model gives each arc twice, and the early one carries an sdf_cond.
proc clock_to_output {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first {pin("rec_valid")} $text]
  if {$start < 0} { return "" }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set found ""
  foreach arc [lrange [split [string map {"timing()" \x01} $group] \x01] 1 end] {
    if {![string match {*related_pin : "core_clk"*} $arc] || ![string match {*timing_type : rising_edge;*} $arc]} continue
    if {[string match *sdf_cond* $arc]} continue
    if {[regexp {cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $arc -> rise]
        && [regexp {cell_fall\([^)]*\) \{\s*values\("([-0-9.]+)} $arc -> fall]} {
      set found [expr {max($rise, $fall)}]
    }
  }
  return $found
}

set direction_of {INPUT input OUTPUT output INOUT bidirect}
foreach corner $corners {
  set clock_output($corner) ""
}
foreach corner $corners {
  set path $views/flow_stitcher_$corner.lib
  set before [library_names]
  if {[catch {read_liberty $path} message]} {
    fail "$corner model does not read: $message"
    continue
  }
  set library [absent [library_names] $before]
  if {[llength $library] != 1} {
    fail "$corner model adds no library of its own"
    continue
  }
  set cell [[sta::find_liberty $library] find_liberty_cell flow_stitcher]
  if {$cell eq "NULL"} {
    fail "$corner model ($library) has no cell flow_stitcher"
    continue
  }
  lassign [model_ports $cell] bits model_supplies

  set missing {}
  set wrong_direction {}
  foreach name $signals {
    if {![dict exists $bits $name]} {
      lappend missing $name
    } elseif {[dict get $bits $name] ne [dict get $direction_of [dict get $ports $name direction]]} {
      lappend wrong_direction $name
    }
  }
  set extra [absent [dict keys $bits] $signals]
  if {[llength $missing]} { fail "$corner model lacks ports of the layout ([llength $missing]): [sample $missing]" }
  if {[llength $extra]} { fail "$corner model has ports that the layout lacks ([llength $extra]): [sample $extra]" }
  if {[llength $wrong_direction]} { fail "$corner model ports with another direction than the layout's: [sample $wrong_direction]" }
  if {[lsort $model_supplies] ne [lsort $supplies]} { fail "$corner model supply pins $model_supplies, the layout's $supplies" }

  set file [open $path]
  set groups [regexp -all {timing\(\)} [read $file]]
  close $file
  set clock_output($corner) [clock_to_output $path]
  if {$clock_output($corner) eq ""} {
    fail "$corner model has no late clock-to-output arc from core_clk to rec_valid"
  }
  puts "liberty $corner: library $library, [dict size $bits] port bits, $groups timing groups, rec_valid clock-to-output $clock_output($corner) ps"
}

# CORNERS IN ORDER
if {[string is double -strict $clock_output(slow)] && [string is double -strict $clock_output(fast)]} {
  if {$clock_output(slow) <= $clock_output(fast)} {
    fail "rec_valid clock-to-output at slow ($clock_output(slow) ps) is not above fast ($clock_output(fast) ps)"
  }
} else {
  fail "rec_valid clock-to-output is not known at both slow and fast"
}

# NETLIST
if {[file exists $views/flow_stitcher.v]} {
  set netlist [open $views/flow_stitcher.v]
  set physical [regexp -all -line {^\s*(FILLER|DECAP|TAPCELL)\S* } [read $netlist]]
  close $netlist
  puts "netlist: $physical fill, decap or tap instances"
  if {$physical} { fail "the netlist holds $physical fill, decap or tap instances" }
}

if {$failures} {
  puts "check_views: $failures failures"
  exit 1
}
puts "check_views: all views agree with the layout"
