# Moves the first flop of chain 0 to the head of chain 1 on the placed design, so that the core chains
# differ by two flops, and runs the chain check on the result.
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
source $project/flow/scan_util.tcl

set block [ord::get_db_block]

# The first scan flop behind a chain input, through its port buffer.
proc chain_head {number} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan flop behind scan_in\[$number\]"
}

set moved [chain_head 0]
set head [chain_head 1]
set moved_in [[$moved findITerm SI] getNet]
set moved_out [[$moved findITerm QN] getNet]
set follower ""
foreach iterm [$moved_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set follower [$iterm getInst] }
}
if {$follower eq ""} { error "the second flop of chain 0 is not on [$moved_out getName]" }
set head_in [[$head findITerm SI] getNet]

[$follower findITerm SI] disconnect
[$follower findITerm SI] connect $moved_in
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $head_in
[$head findITerm SI] disconnect
[$head findITerm SI] connect $moved_out
puts "chains_unbalanced: [$moved getName] moved to the head of chain 1"

set ::floorplan_checks chains
source $project/scripts/check_floorplan.tcl
