# Setup timing of the placed design at SS in func mode, grouped by start and end register.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(TIMING_DEF)

# The layout's view of the constraints: scan_en free, as the flow times it.
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set groups {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\[\d+\]} $start {[*]} start
  regsub -all {\[\d+\]} $end {[*]} end
  regsub {/[A-Z]+$} $start {} start
  regsub {/[A-Z]+$} $end {} end
  dict lappend groups "$start -> $end" [get_property $path slack]
}
puts "[llength $paths] failing endpoints"
dict for {group slacks} $groups {
  puts [format "%4d %8.1f %s" [llength $slacks] [tcl::mathfunc::min {*}$slacks] $group]
}
