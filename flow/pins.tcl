source $::env(FLOW_DIR)/pin_order.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins of the north and south edges sit on M5 tracks, those of the west and east edges on M4 tracks.
set track(M5) {0.012 0.048}
set track(M4) {0.012 0.048}

# BUS EXPANSION
set expanded {}
foreach edge {north south west east} {
  foreach group $pin_order($edge) {
    lassign $group centre span ports
    set names {}
    foreach port $ports {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names "$bus\[$bit\]"
        }
      } else {
        lappend names $port
      }
    }
    lappend expanded [list $edge $centre $span $names]
  }
}

# PLACEMENT
set placed 0
foreach group $expanded {
  lassign $group edge centre span names
  set count [llength $names]
  if {$edge in {north south}} {
    set layer M5
    set length $die_width
  } else {
    set layer M4
    set length $die_height
  }
  lassign $track($layer) offset pitch
  set start [expr {$centre * $length - $span / 2.0}]
  set step [expr {$count > 1 ? $span / ($count - 1) : 0.0}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$edge in {north south} ? $start + $index * $step : $start + $span - $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
}

# Every port must be in the pin order.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins.tcl: ports missing from the pin order: [lrange $missing 0 9]"
}
puts "pins.tcl: placed $placed pins"
