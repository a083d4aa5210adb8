set block [ord::get_db_block]

# LOOSE SUPPLY PINS
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "supply_check.tcl: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GRID CONNECTIVITY
check_power_grid -net VDD
check_power_grid -net VSS
puts "supply_check.tcl: every supply pin is on its net and both grids are connected"
