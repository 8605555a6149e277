# AREA AFTER THE SCAN SWAP
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $square}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set swap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx} [$master getName]]} {
    incr flops
    set swap_area [expr {$swap_area + $scan_area - $area}]
  }
}

# SITE AND TAP CELL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / $square}]

# CORE SIZE
# Taps depend on the outline, so the estimate is repeated until the width settles. The
# platform puts an end cap at both ends of each row segment and a tap every 50 um along it,
# from 25 um in even rows and 50 um in odd ones. Rows beside the SRAM block are cut into a
# west segment and a channel segment.
set utilization $::env(TARGET_UTILIZATION)
set aspect $::env(TARGET_ASPECT)
set sram_master [$db findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL_UM)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set sram_rows [expr {int(ceil((2 * $sram_height + $::env(SRAM_STACK_GAP_UM) + $halo_y) / $row_height))}]
proc tap_count {width} {
  upvar row_height row_height aspect aspect sram_rows sram_rows sram_width sram_width channel channel \
    halo_x halo_x
  set rows [expr {int($aspect * $width / $row_height)}]
  set west_length [expr {$width - 2 * $sram_width - $channel - $halo_x}]
  set taps [expr {2 * $rows + 2 * $sram_rows}]
  for {set row 0} {$row < $rows} {incr row} {
    set length [expr {$row < $sram_rows ? $west_length : $width}]
    set offset [expr {$row % 2 ? 50.0 : 25.0}]
    if {$length > $offset} {
      incr taps [expr {int(($length - $offset) / 50.0) + 1}]
    }
  }
  return $taps
}

set taps 0
for {set pass 0} {$pass < 5} {incr pass} {
  set core_area [expr {($cell_area + $swap_area + $taps * $tap_area + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set taps [tap_count $width]
}

# FROZEN OUTLINE
# The outline was fixed at RTL freeze. A later change that adds cells fills the same core, and
# the starting utilization follows from it.
if {[info exists ::env(CORE_WIDTH_UM)]} {
  set width $::env(CORE_WIDTH_UM)
  set taps [tap_count $width]
}

set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($aspect * $width / $row_height) * $row_height}]
set utilization [expr {($cell_area + $swap_area + $taps * $tap_area + $macro_area) / ($width * $height)}]

# OUTLINE
# The margin is a whole number of sites, rows and M4 tracks, so that the SRAM pins at the
# core's south edge stay on the track grid.
set margin $::env(CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set report [open $::env(REPORTS_DIR)/core_size.txt w]
puts $report [format "standard cells        %10.1f um2" $cell_area]
puts $report [format "scan swap             %10.1f um2  (%d flops)" $swap_area $flops]
puts $report [format "taps, estimated       %10.1f um2  (%d cells)" [expr {$taps * $tap_area}] $taps]
puts $report [format "SRAMs                 %10.1f um2" $macro_area]
puts $report [format "core                  %10.1f um2  at %.4f" [expr {$width * $height}] $utilization]
puts $report [format "core outline          %.3f x %.3f um  (height to width %.4f)" $width $height [expr {$height / $width}]]
puts $report "die area              $::env(DIE_AREA)"
puts $report "core area             $::env(CORE_AREA)"
close $report
puts "Core sized at [format %.3f $width] x [format %.3f $height] um from [format %.1f [expr {$cell_area + $swap_area + $taps * $tap_area + $macro_area}]] um2"
