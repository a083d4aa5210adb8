set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)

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
read_def $::env(VIEWS_DEF)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so nothing of the top crosses it.
write_abstract_lef -bloat_occupied_layers $views/flow_stitcher.lef

# PIN TABLE
# Every signal port in the committed order, with the edge that its pin touches and the centre of the
# pin from the lower-left corner of the die, as the abstract gives it.
source [file dirname [info script]]/pin_order.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set table [open $views/flow_stitcher_pins.csv w]
puts $table "order,port,edge,layer,x_um,y_um,direction"
set listed {}
foreach committed_edge {north south west east} {
  foreach group $pin_order($committed_edge) {
    foreach port [lindex $group 2] {
      set names $port
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
      }
      foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "views: $name of the pin order is no port of the layout" }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {[llength $boxes] != 1} { error "views: $name has [llength $boxes] pin shapes, not one" }
        set box [lindex $boxes 0]
        set edge none
        if {[$box yMax] == [$die yMax]} { set edge north }
        if {[$box yMin] == [$die yMin]} { set edge south }
        if {[$box xMin] == [$die xMin]} { set edge west }
        if {[$box xMax] == [$die xMax]} { set edge east }
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
        set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
        lappend listed $name
        puts $table [format "%d,%s,%s,%s,%.4f,%.4f,%s" [llength $listed] $name $edge [[$box getTechLayer] getName] \
          $x $y [string tolower [$bterm getIoType]]]
      }
    }
  }
}
close $table

set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} { lappend unlisted [$bterm getName] }
}
if {[llength $unlisted]} { error "views: ports missing from the pin order: [lrange $unlisted 0 9]" }
puts "views: [llength $listed] ports in the pin table"

# NETLIST
# Fill, decap and tap cells have no signal pin and are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend physical_only [$master getName] }
  }
}
puts "views: [llength $physical_only] physical-only masters left out of the netlist"
write_verilog -remove_cells $physical_only $views/flow_stitcher.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. Without the wire values of
# the flow's final report, the extraction guesses each layer's resistance from its size.
source $platform/setRC.tcl
source [file dirname [info script]]/final_layers.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/flow_stitcher.spef
