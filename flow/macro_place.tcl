set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMS BY BAND
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  # Instance names keep the escaped brackets of the generate block (g_band\[0\]).
  if {![regexp {g_band\\?\[(\d)\\?\]} [$inst getName] -> band]} {
    error "SRAM [$inst getName] names no band"
  }
  dict set srams $band $inst
}
if {[lsort [dict keys $srams]] ne {0 1 2 3}} {
  error "expected the SRAMs of bands 0 to 3, found bands [lsort [dict keys $srams]]"
}

# 2X2 BLOCK IN THE SOUTH-EAST CORNER
# Bands 0 and 2 form the west column, whose pins face the history logic. Bands 1 and 3 face
# the channel, which keeps room for their hold buffers.
set master [[dict get $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(SRAM_CHANNEL_UM) * $dbu)}]
set east_x [expr {[$core xMax] - $width}]
set west_x [expr {$east_x - $channel - $width}]
set south_y [$core yMin]

# The north row stands SRAM_STACK_GAP_UM above the south row. Abutted, the lowest pins of the
# north SRAMs lay 24 nm from the M4 obstruction of the SRAMs below, and the router's wires on
# them broke the M4 spacing rule. The gap is a whole number of M4 tracks.
set gap [expr {round($::env(SRAM_STACK_GAP_UM) * $dbu)}]
set north_y [expr {$south_y + $height + $gap}]

dict for {band inst} $srams {
  set x [expr {$band % 2 ? $east_x : $west_x}]
  set y [expr {$band < 2 ? $south_y : $north_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Soft blockages keep the placer's logic out of the channel and out of a strip along the west
# column's pins, while repair can still put buffers there.
set top_y [expr {$north_y + $height}]
set strip [expr {round(3.24 * $dbu)}]
set channel_blockage [odb::dbBlockage_create $block [expr {$west_x + $width}] $south_y $east_x $top_y]
$channel_blockage setSoft
set pin_blockage [odb::dbBlockage_create $block [expr {$west_x - $strip}] $south_y $west_x $top_y]
$pin_blockage setSoft
