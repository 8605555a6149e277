read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# PARASITICS
# Only a routed database is extracted, since extraction without wires would give pin
# capacitance alone.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "Power netlist: $routed routed signal nets"
if {[info exists ::env(POWER_SPEF)] && $routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  write_spef $::env(POWER_SPEF)
}

# NETLIST
# Tap, fill and decap cells have no signal pins and no Liberty function, so they are left
# out of the simulated netlist. The database itself is not written back.
set removed 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    dict set masters [$master getName] 1
  }
}
puts "Power netlist: [dict size $masters] cell kinds, $removed cells without signal pins left out"
write_verilog $::env(POWER_NETLIST)

set listing [open $::env(POWER_MASTERS) w]
puts $listing [join [lsort [dict keys $masters]] "\n"]
close $listing
