# Damage in memory to ECO 3's database, whose spares of group 30 carry the record sequence bit.
set block [ord::get_db_block]
set damage [expr {[info exists ::env(SPARES_CASE)] ? $::env(SPARES_CASE) : ""}]

proc reconnect {pin net_name} {
  set iterm [[$::block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
  $iterm disconnect
  if {$net_name ne ""} { $iterm connect [$::block findNet $net_name] }
}

switch -- $damage {
  tied { reconnect spare_30_nor0/A spare_30_low0 }
  open { reconnect spare_30_inv0/A "" }
  free { reconnect spare_30_nand0/A eco3_sequence_n }
  default { error "spares_used.tcl: no case $damage" }
}
puts "spares_used: $damage"
