set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Places the names from first on, every pitch tracks, along one edge. Positions are snapped to
# the routing tracks of the pin layer.
proc place_row {names edge layer_name first pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set pin_length 0.24
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set step [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set position [expr {$origin + round(($first - $origin) / $step) * $step}]
  set pitch [expr {$pitch * $step}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position]; set size [list $pin_length $width] }
      east  { set location [list $die_right $position]; set size [list $pin_length $width] }
      south { set location [list $position 0]; set size [list $width $pin_length] }
      north { set location [list $position $die_top]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# WEST BAND SAMPLES
# Each band takes its own quarter of the west edge below the detector, band 0 at the south,
# so that its pins face its correlator.
set band_span [expr {0.78 * $core_height}]
set band_slot [expr {$band_span / 4}]
set pitch [expr {int($band_slot / 129 / 0.048)}]
if {$pitch < 2} {
  error "the west edge is too short for the band pins"
}
for {set band 0} {$band < 4} {incr band} {
  set names {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "band_sample\[[expr {128 * $band + $bit}]\]"
  }
  lappend names "band_valid\[$band\]"
  set first [expr {$core_bottom + $band * $band_slot + ($band_slot - 128 * $pitch * 0.048) / 2}]
  place_row $names west M4 $first $pitch
}

# NORTH SYMBOLS
# Symbol order runs west to east, with each soft value beside its decision.
set names {}
for {set symbol 0} {$symbol < 32} {incr symbol} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "sym_soft\[[expr {8 * $symbol + $bit}]\]"
  }
  lappend names "sym_decision\[[expr {2 * $symbol}]\]" "sym_decision\[[expr {2 * $symbol + 1}]\]"
  if {$symbol == 15} {
    lappend names sym_valid
  }
}
set pitch [expr {int($core_width / [llength $names] / 0.048)}]
set first [expr {$core_left + ($core_width - ([llength $names] - 1) * $pitch * 0.048) / 2}]
place_row $names north M5 $first $pitch

# EAST ROTATOR CODES
# The codes leave above the SRAM block, beside the rotator coder.
set names {}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend names "rot_code\[$bit\]"
}
lappend names rot_valid
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_top [expr {$core_bottom + 2 * [$sram_master getHeight] / double($dbu) + $::env(SRAM_STACK_GAP_UM)}]
set center [expr {($sram_top + $core_bottom + $band_span) / 2}]
place_row $names east M4 [expr {$center - 14 * 8 * 0.048}] 8

# SOUTH REGISTER PORT, CLOCK, RESETS AND SCAN
# clk sits at the middle of the south edge with the other pins spread to both sides.
set west_names {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_names "scan_in\[$chain\]"
}
lappend west_names scan_en rst_n reg_rst_n reg_clk_en
set east_names {}
set axi_names {}
foreach port [$block getBTerms] {
  lappend axi_names [$port getName]
}
foreach name [lsort -dictionary $axi_names] {
  if {[string match s_axi_* $name]} {
    if {[llength $west_names] < 64} {
      lappend west_names $name
    } else {
      lappend east_names $name
    }
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend east_names "scan_out\[$chain\]"
}
set middle [expr {$core_left + $core_width / 2}]
place_row [list clk] south M5 $middle 6
place_row $west_names south M5 [expr {$middle - [llength $west_names] * 6 * 0.048}] 6
place_row $east_names south M5 [expr {$middle + 6 * 0.048}] 6
