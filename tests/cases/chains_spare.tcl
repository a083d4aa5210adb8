# Adds one spare-named scan flop, spare_99_flop0, to the routed design and runs the chain check. The
# case CHAINS_CASE places it: tied-spare (every input on a tie cell, on no chain), clocked-spare (its
# clock on a core_clk leaf net, on no chain) or tied-flop (its clock tied, stitched into a core chain).
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
source $project/flow/scan_util.tcl

set block [ord::get_db_block]
set case $::env(CHAINS_CASE)

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no master $name" }
  return $found
}

# The next scan flop from a net, through the buffers, delay cells and inverters of a chain.
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { return $inst }
      if {$pin eq "A" && [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_members {number} {
  set members {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
  while {[llength $members] <= 2000} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $members
}

# SPARE AND ITS TIE
# The tie net takes the tie cell's name, as the spare groups of ECO 2 do.
set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_L] spare_99_tie1]
set tie_net [odb::dbNet_create $block spare_99_tie1]
[$tie findITerm L] connect $tie_net
set flop [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] spare_99_flop0]
foreach pin {D SI SE CLK} { [$flop findITerm $pin] connect $tie_net }

switch -- $case {
  tied-spare {
    puts "chains_spare: spare_99_flop0 added on no chain, every input on spare_99_tie1"
  }
  clocked-spare {
    set leaf ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [scan_clock_domain $inst] eq "core_clk"} {
        set leaf [[$inst findITerm CLK] getNet]
        break
      }
    }
    if {$leaf eq ""} { error "no core_clk scan flop" }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
    puts "chains_spare: spare_99_flop0 added on no chain, clocked by the core_clk leaf net [$leaf getName]"
  }
  tied-flop {
    # The shortest core chain takes the flop, so that the chains stay within one flop of each other.
    set shortest 0
    set members [chain_members 0]
    for {set number 1} {$number < 8} {incr number} {
      set candidate [chain_members $number]
      if {[llength $candidate] < [llength $members]} {
        set shortest $number
        set members $candidate
      }
    }
    set follower [lindex $members 200]
    set link [odb::dbNet_create $block spare_99_flop0_out]
    foreach pin {SI SE} {
      [$flop findITerm $pin] disconnect
      [$flop findITerm $pin] connect [[$follower findITerm $pin] getNet]
    }
    [$flop findITerm QN] connect $link
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect $link
    puts "chains_spare: spare_99_flop0, its clock tied, stitched into chain $shortest before [$follower getName]"
  }
  default {
    error "CHAINS_CASE is '$case', not tied-spare, clocked-spare or tied-flop"
  }
}

set ::floorplan_checks chains
source $project/scripts/check_floorplan.tcl
