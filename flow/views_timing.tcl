set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# LIBRARIES OF ONE CORNER
# With several corners loaded, the fast model can take the slow clock-to-output, so each corner has
# a session of its own. The releases are those of the flow, so a later SIMPLE view at FF (RVT only)
# is left out.
# The SRAMs have only a typical view, which serves every corner under the derate of the constraints.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_def $::env(VIEWS_DEF)
read_spef $views/flow_stitcher.spef

# CONSTRAINTS
# The copy has no set_driving_cell, because the model would count the clock port's driver into
# every arc.
set ::clock_tree_built 1
read_sdc $work/${mode}_views.sdc
set_propagated_clock [all_clocks]

# MEAN CLOCK ARRIVALS
set arrivals [open $work/arrival_${mode}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  puts $arrivals "$name $arrival"
  puts "views: $mode $corner mean arrival of $name [format %.1f $arrival] ps"
}
close $arrivals

# TIMING MODEL
# The model is of the functional mode. Shift takes only its mean arrivals from these sessions.
if {$mode eq "func"} {
  write_timing_model -library_name flow_stitcher_$corner $views/flow_stitcher_$corner.lib
}
