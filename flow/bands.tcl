source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {round(5.0 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

# FREE SITES
# Rows by their y, each with its segments and the spans that taps and end caps already hold.
array unset ::band_segments
array unset ::band_taken
set ::band_site $site
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::band_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  lappend ::band_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc bands_fits {row_y left right} {
  set inside 0
  foreach segment $::band_segments($row_y) {
    lassign $segment low high
    if {$left >= $low && $right <= $high} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[info exists ::band_taken($row_y)]} {
    foreach span $::band_taken($row_y) {
      lassign $span low high
      if {$left < $high && $right > $low} { return 0 }
    }
  }
  return 1
}

# Places a register at the free site nearest to x in the first of the rows that has one within reach.
proc bands_anchor {inst x rows reach} {
  set site $::band_site
  set width [[$inst getMaster] getWidth]
  set x [expr {$x - $width / 2}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach row_y $rows {
      foreach sign {1 -1} {
        set left [expr {($x / $site + $sign * $step) * $site}]
        set right [expr {$left + $width}]
        if {![bands_fits $row_y $left $right]} continue
        set orient [lindex [lindex $::band_segments($row_y) 0] 2]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        lappend ::band_taken($row_y) [list $left $right]
        return 1
      }
    }
  }
  error "bands.tcl: no free site for [$inst getName]"
}

proc bands_pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PASS-THROUGH STRIPS
# Stage one goes into the strip along the north edge and stage two into the strip along the south
# edge, each flop under or over its own pin. These flops and the capture flops are fixed for global
# placement only, which then places the rest around them.
set north_rows {}
set south_rows {}
foreach y [array names ::band_segments] {
  if {$y >= [$core yMax] - $strip} { lappend north_rows $y }
  if {$y < [$core yMin] + $strip} { lappend south_rows $y }
}
set north_rows [lsort -integer -decreasing $north_rows]
set south_rows [lsort -integer -increasing $south_rows]

set anchored 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^pt_in_} $name]} {
    set registers [scan_loaded_registers [$port getNet]]
    set rows $north_rows
  } elseif {[regexp {^pt_out_} $name]} {
    set source [scan_source_iterm [$port getNet]]
    set registers [expr {$source eq "" ? {} : [list [$source getInst]]}]
    set rows $south_rows
  } else {
    continue
  }
  if {[llength $registers] != 1} {
    error "bands.tcl: $name reaches [llength $registers] registers, not one"
  }
  lassign [bands_pin_centre $port] x
  bands_anchor [lindex $registers 0] $x $rows 40
  incr anchored
}

# LANE CAPTURE
set lane_rows [lsort -integer [array names ::band_segments]]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^tap[ab]_lane_} $name]} continue
  set registers [scan_loaded_registers [$port getNet]]
  if {[llength $registers] != 1} {
    error "bands.tcl: $name reaches [llength $registers] registers, not one"
  }
  lassign [bands_pin_centre $port] x y
  set nearest [lsort -integer -command [list apply {{y a b} {
    expr {abs($a - $y) - abs($b - $y)}
  }} $y] $lane_rows]
  bands_anchor [lindex $registers 0] [expr {[$core xMin] + 2 * $site}] [lrange $nearest 0 5] 200
  incr anchored
}
puts "bands.tcl: $anchored registers fixed next to their pins"
