# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is built with M5's figure, which
# is near 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked well
# ahead of the flops. They are taken off the tree here and joined below their history gate
# once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
