set block [ord::get_db_block]

# CLOCK GATE SIZES
# The loop gains launch from the deepest branch of the tree, below the register clock gate and
# a register-file gate, and OCV on that branch cost setup into the loop filter. Stronger gates
# shorten it. The register clock gate drives the whole register file and becomes ICGx4, and the
# register-file gates become ICGx2. The tree step legalizes the wider cells.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set name [$inst getName]
  if {$name eq "u_reg_clock_gate.u_icg"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
  } elseif {[string match u_regfile.* $name]} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
  }
}

# SRAM CLOCK GATES
# Each history gate clocks only its SRAM, whose clock pin faces the channel for the east
# column, while the placer keeps logic out of the channel. The gate is moved beside the pin,
# so that its weak output drives a short wire and the tree reaches it there. The tree step
# legalizes it.
set halo [expr {round($::env(SRAM_HALO_UM) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[llength [$net getITerms]] != 2} continue
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [$pin getAvgXY] found x y
    $gate setLocation [expr {$x - $halo - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
  }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked well
# ahead of the flops. They are taken off the tree here and joined below their history gate
# once it is built.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
