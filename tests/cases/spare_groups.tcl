# Spare groups in memory on a database without them, on a grid of SPARES_GRID (columns x rows) over
# the core, each centred on the standard cell nearest its grid point. SPARES_CASE then damages group 02.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set grid [expr {[info exists ::env(SPARES_GRID)] ? $::env(SPARES_GRID) : "8x6"}]
set damage [expr {[info exists ::env(SPARES_CASE)] ? $::env(SPARES_CASE) : ""}]
lassign [split $grid x] columns rows

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL|TIE)} [$master getName]]} continue
  set box [$inst getBBox]
  lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_cell {x y} {
  set best ""
  set best_distance 0
  foreach cell $::cells {
    lassign $cell inst cell_x cell_y
    set d [expr {($cell_x - $x) ** 2 + ($cell_y - $y) ** 2}]
    if {$best eq "" || $d < $best_distance} {
      set best $cell
      set best_distance $d
    }
  }
  return $best
}

# GROUPS
set members {
  inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x1 ao22 AO22x1 buf BUFx2 hb0 HB1xp67 hb1 HB4xp67 flop0 SDFHx1 flop1 SDFHx1 tie0 TIELOx1 tie1 TIELOx1
}
set row_height [expr {round(0.27 * $dbu)}]
set anchors {}
set centres {}

proc add_group {x y} {
  global block db dbu members row_height centres
  set group [format %02d [expr {[llength $centres] + 1}]]
  lappend centres [list $x $y]
  set tie0 [odb::dbNet_create $block spare_${group}_low0]
  set tie1 [odb::dbNet_create $block spare_${group}_low1]
  set index 0
  foreach {role cell} $members {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${group}_$role]
    set offset_x [expr {round((($index % 6) - 2.5) * 2.2 * $dbu)}]
    set offset_y [expr {(($index / 6) - 1) * $row_height}]
    $inst setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
    $inst setPlacementStatus PLACED
    incr index
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$role eq "tie0" || $role eq "tie1"} {
        if {[$iterm getIoType] eq "OUTPUT"} { $iterm connect [set $role] }
      } elseif {[$iterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[string match flop* $role] ? $tie1 : $tie0}]
      }
    }
  }
  return $group
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    lassign [nearest_cell $x $y] anchor x y
    dict set anchors [add_group $x $y] $anchor
  }
}

# Further groups until each standard cell has one within SPARES_FILL um (0 for none). Each stands
# 8 um from the farthest cell toward the middle of the die, since the edges hold the pass-through and
# lane flops, whose leaves do not count.
set fill [expr {[info exists ::env(SPARES_FILL)] ? $::env(SPARES_FILL) : 19.0}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set nearest {}
foreach cell $cells { lappend nearest 1e12 }
set added 0
set counted 0
while {$fill > 0} {
  set farthest ""
  set farthest_distance 0
  set index 0
  foreach cell $cells d $nearest {
    lassign $cell inst x y
    foreach centre [lrange $centres $counted end] {
      set d [expr {min($d, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    lset nearest $index $d
    if {$d > $farthest_distance} {
      set farthest $cell
      set farthest_distance $d
    }
    incr index
  }
  set counted [llength $centres]
  if {$farthest_distance <= $fill * $dbu} break
  lassign $farthest anchor x y
  set length [expr {max(hypot($middle_x - $x, $middle_y - $y), 1.0)}]
  set step [expr {min(8.0 * $dbu, $length)}]
  set x [expr {round($x + ($middle_x - $x) * $step / $length)}]
  set y [expr {round($y + ($middle_y - $y) * $step / $length)}]
  dict set anchors [add_group $x $y] $anchor
  incr added
}
puts "spare_groups: [llength $centres] groups, $added of them beyond the $grid grid"

# DAMAGE TO GROUP 02
set anchor [dict get $anchors 02]
switch -- $damage {
  "" {}
  input {
    # An input on the net that the anchor cell drives.
    foreach iterm [$anchor getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set signal [$iterm getNet] }
    }
    set pin [[$block findInst spare_02_nand0] findITerm A]
    $pin disconnect
    $pin connect $signal
  }
  clock {
    # The first flop clocked from the leaf of the nearest core flop.
    set best ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set box [$inst getBBox]
      set d [expr {abs([$box xMin] - [[$anchor getBBox] xMin]) + abs([$box yMin] - [[$anchor getBBox] yMin])}]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    set pin [[$block findInst spare_02_flop0] findITerm CLK]
    $pin disconnect
    $pin connect [[$best findITerm CLK] getNet]
  }
  output {
    [[$block findInst spare_02_inv0] findITerm Y] connect [odb::dbNet_create $block eco_fix_02]
  }
  missing {
    odb::dbInst_destroy [$block findInst spare_02_xor2]
  }
  far {
    # The whole group to the middle of the core's west edge, among the lane capture flops, and its
    # HB4 a further 25 um east. On the layout from RTL a balanced core_clk leaf lies 1 um from the
    # north-west corner, where this case stood before.
    lassign [lindex $centres 1] x y
    set shift_x [expr {[$core xMin] + 6 * $dbu - $x}]
    set shift_y [expr {([$core yMin] + [$core yMax]) / 2 - $y}]
    foreach inst [$block getInsts] {
      if {![string match spare_02_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    }
    set inst [$block findInst spare_02_hb1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 25 * $dbu}] $y
  }
  default {
    error "spare_groups.tcl: no case $damage"
  }
}
if {$damage ne ""} { puts "spare_groups: group 02 damaged ($damage)" }
