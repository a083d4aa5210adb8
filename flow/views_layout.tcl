set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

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
read_spef $views/flow_stitcher.spef

# CONSTRAINTS
# Read with the tree built, each budget against a clock's mean arrival is written with the register
# clock pin that it counts from.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_FUNC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $work/func_written.sdc
