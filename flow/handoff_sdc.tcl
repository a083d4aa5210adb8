set written [lindex $argv 0]
set handoff [lindex $argv 1]
set arrival_files [lrange $argv 2 end]

set input [open $written]
set constraints [read $input]
close $input

# Clocks whose port budgets count from a register's clock pin
set clocks {}
foreach {-> clock} [regexp -all -inline {get_clocks \{([^\}]+)\}\] -(?:min|max) -add_delay -reference_pin} $constraints] {
  if {$clock ni $clocks} { lappend clocks $clock }
}
if {![llength $clocks]} {
  puts stderr "handoff_sdc: no port delay has a reference pin in $written"
  exit 1
}

set output [open $handoff w]
puts $output "# Functional constraints of flow_stitcher, written by make views from constraints/func.sdc on the"
puts $output "# routed block, under the names of the hand-off netlist. The budgets of [join $clocks { and }] count from"
puts $output "# the clock pin of the named register nearest the clock's mean arrival. The mean arrivals from the"
puts $output "# clock port, in ps, for budgets at the top:"
foreach path $arrival_files {
  set corner [string map {arrival_ "" .txt ""} [file tail $path]]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock arrival
    if {$clock in $clocks} { puts $output [format "#   %s at %s: %.1f" $clock $corner $arrival] }
  }
  close $file
}
puts -nonewline $output $constraints
close $output
puts "handoff_sdc: budgets of $clocks count from reference pins"
