set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Both macro rows stand 5 um inside their core edge. The strips outside them hold the pass-through flops.
set edge_space 5.0

# COLUMNS, WEST TO EAST
# Each column is {space before it, share of the spare width, north macro, south macro}, a macro as
# {instance orientation}. R0 turns the pin edge west and MY east. The space before a column is 10 um
# where a pin edge faces a macro and 5 um elsewhere, plus a margin for snapping. The first space is
# the lane strip, the spaces before columns 2, 5 and 8 are the logic channels, and the last entry is
# the record strip at the east edge.
set columns {
  {20.0 0.35 {u_reorder_a/u_ram_low/u_macro MY} {u_reorder_b/u_ram_high/u_macro MY}}
  {10.1 0.15 {u_reorder_a/u_ram_high/u_macro R0} {u_reorder_b/u_ram_low/u_macro R0}}
  {5.1 0.0 {u_key_table/u_way0/u_macro MY} {}}
  {10.1 0.0 {} {u_key_table/u_way1/u_macro MY}}
  {10.1 0.15 {u_key_table/u_way2/u_macro R0} {}}
  {10.1 0.0 {} {u_key_table/u_way3/u_macro R0}}
  {5.1 0.0 {u_conn_update/u_bank0/u_macro MY} {}}
  {10.1 0.15 {} {u_conn_update/u_bank1/u_macro R0}}
  {10.0 0.2 {} {}}
}

# SPARE WIDTH
set macro_width 16.72
set needed 0.0
foreach column $columns {
  set needed [expr {$needed + [lindex $column 0]}]
  if {[llength [lindex $column 2]] || [llength [lindex $column 3]]} {
    set needed [expr {$needed + $macro_width}]
  }
}
set spare [expr {$core_width - $needed}]
if {$spare < 0} {
  error "macros.tcl: the core is [format %.2f [expr {-$spare}]] um too narrow for the macro columns"
}

# PLACEMENT
set x $core_left
foreach column $columns {
  lassign $column space share north south
  set x [expr {$x + $space + $share * $spare}]
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
  if {![llength $north] && ![llength $south]} break
  foreach {macro row} [list $north north $south south] {
    if {![llength $macro]} continue
    lassign $macro name orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "macros.tcl: no macro $name"
    }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$row eq "north"} {
      set y [expr {$core_top - $edge_space - $height}]
      set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
    } else {
      set y [expr {$core_bottom + ceil($edge_space / $row_height) * $row_height}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set x [expr {$x + $macro_width}]
}
