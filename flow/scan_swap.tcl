source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# The first stage of each synchronizer stays a plain flop. A chain through it would give that stage a
# second source and a second reader, which the synchronizer scheme forbids.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
  if {[scan_first_stage $inst]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt"
  }

  # The scan flop has two more pins, so it replaces the flop under the same name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped, $kept synchronizer first stages kept plain"

# Replacing a flop drops the exceptions that name it, so the constraints are read again.
read_sdc $::env(FLOW_SDC_FILE)
