read_db $::env(SCAN_ODB)

# Tap cells have no signal pins and no Liberty function, so they are left out of the netlist.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan netlist: $removed cells without signal pins left out"

write_verilog $::env(SCAN_NETLIST)
