lassign $argv mode source written handoff
set arrival_files [lrange $argv 4 end]
set title [dict get {func Functional shift Shift-mode} $mode]

set input [open $written]
set constraints [read $input]
close $input

# Clocks whose port budgets count from a register's clock pin, in the order of their definition
set clocks {}
foreach {-> clock} [regexp -all -inline {create_clock -name (\S+) } $constraints] {
  if {[string match "*get_clocks {$clock}\] -m?? -add_delay -reference_pin*" $constraints]} { lappend clocks $clock }
}
if {![llength $clocks]} {
  puts stderr "handoff_sdc: no port delay has a reference pin in $written"
  exit 1
}

set named [lindex $clocks end]
if {[llength $clocks] > 1} { set named "[join [lrange $clocks 0 end-1] {, }] and $named" }

set output [open $handoff w]
puts $output "# $title constraints of flow_stitcher, written by make views from constraints/[file tail $source] on the"
puts $output "# routed block, under the names of the hand-off netlist. The budgets of $named count from"
puts $output "# the clock pin of the named register nearest the clock's mean arrival. The mean arrivals from the"
puts $output "# clock port, in ps, for budgets at the top:"
foreach path $arrival_files {
  set corner [string map [list arrival_${mode}_ "" .txt ""] [file tail $path]]
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock arrival
    if {$clock in $clocks} { puts $output [format "#   %s at %s: %.1f" $clock $corner $arrival] }
  }
  close $file
}
puts -nonewline $output $constraints
close $output
puts "handoff_sdc: $mode budgets of $clocks count from reference pins"
