set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# FLOPS BY PLACEMENT
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops for $chains chains"
}

# CHAIN ORDER
# The core is cut into vertical stripes of equal flop count, one chain each. A chain climbs
# the west half of its stripe and comes down the east half, so both ends lie near the scan
# pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  # A chain that ends on a synchronizer's first stage would carry a metastable value to
  # scan_out, so the nearest other flop takes the last place.
  set end [expr {[llength $order] - 1}]
  set position $end
  while {$position >= 0 && [string match *stage1_q* [[lindex $order $position 0] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set swap [lindex $order $position]
  lset order $position [lindex $order $end]
  lset order $end $swap
  lappend orders $order
}

# STITCH
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # input buffer at the port
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  # Cell and net names take no brackets, because the SPEF reader finds no instance whose own
  # name holds them (STA-1648 on scan_out_buffer[4]:A), and their nets lose parasitics.
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous

  set position 0
  foreach entry [lindex $orders $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The RTL ties scan_out low. Its tie cell and the buffers after it go before the chain
  # drives the port.
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}
close $chain_file

# Port buffers start beside their pins and are legalized with the rest.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![regexp {^(scan_in|scan_out)_buffer_([0-9]+)$} [$inst getName] -> port_name chain]} continue
  set port [$block findBTerm "$port_name\[$chain\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# The port buffers and the placer's repair buffers need their supplies.
global_connect

puts "Scan stitch: $total flops in $chains chains, order in $::env(SCAN_CHAIN_FILE)"
