set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(VIEWS_MODE)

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
read_spef $::env(VIEWS_DIR)/flow_stitcher.spef

# CONSTRAINTS OF ONE MODE
# Read with the tree built, each budget against a clock's mean arrival is written with the register
# clock pin that it counts from, and the sign-off procedures that the constraints source are left behind.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_WORK)/${mode}_written.sdc
puts "views: $mode constraints written"
