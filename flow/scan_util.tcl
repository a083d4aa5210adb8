# The net behind buffers and inverters: follows single-input cells back to their source.
proc scan_source_iterm {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} { return $driver }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return $driver }
    set net [$input getNet]
  }
  return ""
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc scan_clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} { set driver $load }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: its data comes, through buffers and inverters alone, from a register
# of another clock.
proc scan_first_stage {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  set source [scan_source_iterm [$data getNet]]
  if {$source eq ""} { return 0 }
  set other [$source getInst]
  if {[$other findITerm CLK] eq "NULL"} { return 0 }
  set here [scan_clock_domain $inst]
  set there [scan_clock_domain $other]
  return [expr {$here ne "" && $there ne "" && $here ne $there}]
}

# The registers whose data pins a net reaches through buffers, inverters and at most one gate, such as
# the gate of a synchronous reset.
proc scan_loaded_registers {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gates
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        continue
      }
      set level [expr {[regexp {^(BUF|INV|HB\d)} $master] ? $gates : $gates + 1}]
      if {$level > 1} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} { lappend nets [list [$output getNet] $level] }
      }
    }
  }
  return $found
}
