source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# GROUPING
# Points are {object x y}. A group is cut at the median of its longer side, in proportion to
# the number of groups that it needs, until each holds at most size points within the span.
proc split_groups {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, round($count * double($parts / 2) / $parts))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [split_groups [lrange $sorted $first end] $size $span]]
}

proc centroid {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# Adds a clock buffer at a point, driving the given input pins, and returns its input pin.
proc add_buffer {master_name prefix x y loads} {
  set index [incr ::clock_buffer_count]
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master ${prefix}_$index]
  set net [odb::dbNet_create $::block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {max($x - [$master getWidth] / 2, [[$::block getCoreArea] xMin])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}
set clock_buffer_count 0

# CLOCK NETWORK
# Every gate is found from the clk port down. Each driver, the port or a gate, keeps its flops,
# gates and SRAM clock pins.
set port_net [[$block findBTerm clk] getNet]
set drivers [list port]
dict set driver_net port $port_net
for {set index 0} {$index < [llength $drivers]} {incr index} {
  set driver [lindex $drivers $index]
  set net [dict get $driver_net $driver]
  dict set flops_of $driver {}
  dict set gates_of $driver {}
  dict set srams_of $driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      dict lappend flops_of $driver $iterm
    } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend gates_of $driver $inst
      lappend drivers $inst
      dict set driver_net $inst [[output_iterm $inst] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend srams_of $driver $iterm
    } else {
      error "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] is no clock sink"
    }
  }
}
set gate_count [expr {[llength $drivers] - 1}]
puts "Clock tree: $gate_count clock gates, [llength [dict get $flops_of port]] free flops on clk"

# SRAM CLOCK GATES
# A history gate clocks only its SRAM. It is moved beside the clock pin, which faces the
# channel of the east column, so that it drives a short wire.
set halo [expr {round($::env(SRAM_HALO_UM) * $units)}]
foreach driver [lrange $drivers 1 end] {
  set srams [dict get $srams_of $driver]
  if {![llength $srams] || [llength [dict get $flops_of $driver]] || [llength [dict get $gates_of $driver]]} continue
  lassign [[lindex $srams 0] getAvgXY] found x y
  $driver setLocation [expr {$x - $halo - [[$driver getMaster] getWidth]}] $y
  $driver setPlacementStatus PLACED
}

# LEAVES
# Flops are clustered where they lie, at most CLOCK_LEAF_SINKS to a leaf buffer within
# CLOCK_LEAF_SPAN_UM. Each gate drives its own leaves, so that gated and free flops see the
# same two stages, a gate or its stand-in and a leaf.
# The leaves of free flops are driven in groups of up to CLOCK_GATE_FANOUT by a buffer of
# CLOCK_FREE_BUFFER, which stands in for a gate's delay. A gate with more leaves than
# CLOCK_GATE_FANOUT drives them through one level of branch buffers.
# Two kinds of gate drive their flops themselves when they have no more than a leaf takes. A
# gate in CLOCK_DIRECT_GATES has its enable on a path from a pin, so its clock then arrives one
# leaf later and the enable gains that time. A gate clocked ahead (GATE_CLOCK_ADVANCE) gains
# most of its lead, and is moved to the centre of its flops, which evens out their arrivals.
set leaf_sinks $::env(CLOCK_LEAF_SINKS)
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN_UM) * $units)}]
set gate_fanout $::env(CLOCK_GATE_FANOUT)
set branch_span [expr {round($::env(CLOCK_BRANCH_SPAN_UM) * $units)}]
foreach driver $drivers {
  set flops [dict get $flops_of $driver]
  if {![llength $flops]} continue
  set groups [split_groups [lmap iterm $flops {pin_point $iterm}] $leaf_sinks $leaf_span]
  if {$driver ne "port" && ![llength [dict get $gates_of $driver]]} {
    set name [$driver getName]
    set direct [dict exists $::env(GATE_CLOCK_ADVANCE) $name]
    foreach pattern $::env(CLOCK_DIRECT_GATES) {
      if {[string match $pattern $name]} {
        set direct 1
      }
    }
    if {$direct && [llength $flops] <= $leaf_sinks} {
      if {[dict exists $::env(GATE_CLOCK_ADVANCE) $name]} {
        lassign [centroid [lmap iterm $flops {pin_point $iterm}]] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      }
      continue
    }
  }
  set leaves {}
  foreach group $groups {
    lassign [centroid $group] x y
    lappend leaves [pin_point [add_buffer $::env(CLOCK_LEAF_BUFFER) clock_leaf $x $y [lmap point $group {lindex $point 0}]]]
  }
  if {$driver ne "port" && ![llength [dict get $gates_of $driver]] && [llength $leaves] > $gate_fanout} {
    set branches {}
    foreach group [split_groups $leaves $gate_fanout $branch_span] {
      lassign [centroid $group] x y
      lappend branches [pin_point [add_buffer $::env(CLOCK_TREE_BUFFER) clock_branch $x $y [lmap point $group {lindex $point 0}]]]
    }
    set leaves $branches
  }
  if {$driver eq "port" || [llength [dict get $gates_of $driver]]} {
    set stand_ins {}
    foreach group [split_groups $leaves $gate_fanout $branch_span] {
      lassign [centroid $group] x y
      lappend stand_ins [pin_point [add_buffer $::env(CLOCK_FREE_BUFFER) clock_free $x $y [lmap point $group {lindex $point 0}]]]
    }
    set leaves $stand_ins
  }
  foreach point $leaves {
    [lindex $point 0] connect [dict get $driver_net $driver]
  }
}

# GATE SIZES
# Each gate takes the smallest size whose drive covers its load of pins and estimated wire.
# The register clock gate keeps at least ICGx4, because it carries the whole register file.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_load_ff {ICGx1 8 ICGx2 14 ICGx3 20 ICGx4 26 ICGx5 1e9}
proc load_ff {net} {
  set points {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      set pins [expr {$pins + 0.46}]
    } elseif {[is_clock_gate $inst]} {
      set pins [expr {$pins + 2.13}]
    } elseif {[[$inst getMaster] isBlock]} {
      set pins [expr {$pins + 25.0}]
    } else {
      set pins [expr {$pins + 0.9}]
    }
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units)}]
  # Half-perimeter grows to a tree of about 1.2 times it for a dozen pins and more.
  return [expr {$pins + 0.17 * $length * ([llength $points] > 4 ? 1.2 : 1.0)}]
}
proc gate_flavor {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}
proc minimum_gate_size {inst} {
  set load [load_ff [[output_iterm $inst] getNet]]
  foreach size $::gate_sizes {
    if {$load <= [dict get $::gate_load_ff $size]} break
  }
  if {[$inst getName] eq "u_reg_clock_gate.u_icg" && [lsearch $::gate_sizes $size] < 3} {
    set size ICGx4
  }
  return $size
}
foreach gate [lrange $drivers 1 end] {
  set size [minimum_gate_size $gate]
  $gate swapMaster [$db findMaster ${size}_ASAP7_75t_[gate_flavor $gate]]
  dict set minimum_size $gate $size
}

# SINKS BELOW EACH DRIVER
# The clock pins below a pin, with the lead that each is meant to have: SRAMs come
# SRAM_CLOCK_ADVANCE_PS ahead of their sums, and the flops of the gates in GATE_CLOCK_ADVANCE
# by the given ps.
proc sinks_below {iterm lead} {
  set inst [$iterm getInst]
  if {[is_flop $inst]} {
    return [list [list $iterm $lead]]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list [list $iterm [expr {$lead + $::env(SRAM_CLOCK_ADVANCE_PS)}]]]
  }
  set loads [lmap load [[[output_iterm $inst] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set load
  }]
  if {[dict exists $::env(GATE_CLOCK_ADVANCE) [$inst getName]]} {
    set lead [expr {$lead + [dict get $::env(GATE_CLOCK_ADVANCE) [$inst getName]]}]
  }
  set sinks {}
  foreach load $loads {
    lappend sinks {*}[sinks_below $load $lead]
  }
  return $sinks
}

# Returns the mean of the sinks' arrivals, each plus its lead, so that an on-target sink of
# any lead gives the same figure.
proc sink_arrival {sinks} {
  return [mean [lmap sink $sinks {expr {[pin_arrival [lindex $sink 0]] + [lindex $sink 1]}}]]
}

# TREE
# Each load of the root, a gate or a stand-in, needs its clock early by its own insertion
# delay down to its sinks. Loads are put in classes of CLOCK_LEVEL_PS of insertion, the latest
# class is clustered first, and each level of buffers joins the next earlier class, so that a
# load sits as many levels below the root as its insertion allows.
set level_ps $::env(CLOCK_LEVEL_PS)
set tree_fanout $::env(CLOCK_TREE_FANOUT)
set tree_span [expr {round($::env(CLOCK_TREE_SPAN_UM) * $units)}]
proc build_tree {net items} {
  set longest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
  set classes [dict create]
  foreach item $items {
    lassign $item iterm insertion
    dict lappend classes [expr {round(($longest - $insertion) / $::level_ps)}] [pin_point $iterm]
  }
  set deepest [tcl::mathfunc::max {*}[dict keys $classes]]
  set pending {}
  for {set class $deepest} {$class >= 0} {incr class -1} {
    if {[dict exists $classes $class]} {
      lappend pending {*}[dict get $classes $class]
    }
    if {$class == 0} break
    set next {}
    foreach group [split_groups $pending $::tree_fanout $::tree_span] {
      lassign [centroid $group] x y
      lappend next [pin_point [add_buffer $::env(CLOCK_TREE_BUFFER) clock_tree $x $y [lmap point $group {lindex $point 0}]]]
    }
    set pending $next
  }
  while {[llength $pending] > $::tree_fanout} {
    set next {}
    foreach group [split_groups $pending $::tree_fanout $::tree_span] {
      lassign [centroid $group] x y
      lappend next [pin_point [add_buffer $::env(CLOCK_TREE_BUFFER) clock_tree $x $y [lmap point $group {lindex $point 0}]]]
    }
    set pending $next
  }
  foreach point $pending {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc tree_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set insertion [expr {[sink_arrival [sinks_below $iterm 0]] - [pin_arrival $iterm]}]
    lappend items [list $iterm $insertion]
  }
  return $items
}

# The port drives a root buffer beside its pin.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
set root_pin [add_buffer $::env(CLOCK_ROOT_BUFFER) clock_root $root_x $root_y [$port_net getITerms]]
$root_pin connect $port_net
dict set driver_net port [[output_iterm [$root_pin getInst]] getNet]

# The register clock gate, which carries the register file's gates, drives its loads itself.
# Its insertion is measured first, as it is part of the gate's own.
set tree_drivers {}
foreach driver [lreverse $drivers] {
  if {$driver eq "port" || [llength [dict get $gates_of $driver]]} {
    lappend tree_drivers $driver
  }
}
foreach driver $tree_drivers {
  set net [dict get $driver_net $driver]
  estimate_parasitics -placement
  set items [tree_items $net]
  if {$driver eq "port"} {
    build_tree $net $items
  }
  dict set loads_of_tree $driver [lmap item $items {lindex $item 0}]
  puts "Clock tree: [llength $items] loads below [$net getName]"
}

# LEGALIZATION
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# DIRECT GATE SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT, which is about 77 ps at SS. A gate
# that drives its flops itself is sized up until they are within CLOCK_MAX_SLEW_PS at SS, and
# where ICGx5 does not reach it, the gate drives them through one CLOCK_DIRECT_BUFFER at their
# centre. That buffer costs the enable less time than a leaf and a level of the tree. The
# register clock gate, which also drives gates, is only sized here.
set max_slew $::env(CLOCK_MAX_SLEW_PS)
set direct_count 0
foreach gate [lrange $drivers 1 end] {
  set net [[output_iterm $gate] getNet]
  set flops [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_flop [$iterm getInst]]} continue
    set iterm
  }]
  if {![llength $flops] || [llength [dict get $gates_of $gate]]} continue
  while {[sink_slew $net] > $max_slew} {
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> size flavor
    set position [expr {[lsearch $gate_sizes $size] + 1}]
    if {$position < [llength $gate_sizes]} {
      $gate swapMaster [$db findMaster [lindex $gate_sizes $position]_ASAP7_75t_$flavor]
      dict set minimum_size $gate [lindex $gate_sizes $position]
      estimate_parasitics -placement
      continue
    }
    lassign [centroid [lmap iterm $flops {pin_point $iterm}]] x y
    [add_buffer $::env(CLOCK_DIRECT_BUFFER) clock_direct $x $y $flops] connect $net
    incr direct_count
    estimate_parasitics -placement
    break
  }
}
puts "Clock tree: $direct_count gates drive their flops through a buffer for slew"
if {$direct_count} {
  detailed_placement
  estimate_parasitics -placement
}

# FINE BALANCE
# Every load of the root and of the register clock gate is adjusted, one step a round, until
# its sinks arrive within CLOCK_BALANCE_PS of the mean of every sink, each with its lead. A
# gate stays at least at the size that its load needs, and a stand-in at BUFx3.
set buffer_sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set balanced {}
dict for {driver loads} $loads_of_tree {
  foreach iterm $loads {
    lappend balanced [list [$iterm getInst] [sinks_below $iterm 0]]
  }
}
set all_sinks [sinks_below [lindex [$port_net getITerms] 0] 0]
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set target [sink_arrival $all_sinks]
  set steps {}
  set moves {}
  set pads {}
  set worst 0.0
  foreach entry $balanced {
    lassign $entry inst sinks
    set error [expr {[sink_arrival $sinks] - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $::env(CLOCK_BALANCE_PS)} continue

    # A load a level or more off moves to the net above or below its own in the first
    # rounds. Later, an early load gets a delay buffer ahead of its input, and a late one is
    # sized up. The last CLOCK_SIZING_ROUNDS only size.
    set pin [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
    set net [$pin getNet]
    set up [clock_driver $net]
    set upper_net ""
    if {$up ne "" && [string match clock_tree_* [$up getName]]} {
      set upper_net [[$up findITerm A] getNet]
    }
    set moving [expr {abs($error) > 0.6 * $level_ps && $round < $::env(CLOCK_MOVE_ROUNDS)}]
    if {$moving && $error > 0 && $upper_net ne ""} {
      lappend moves $pin $upper_net
      continue
    }
    if {$moving && $error < 0} {
      lassign [pin_point $pin] - x y
      set nearest inf
      set lower_net ""
      foreach load [$net getITerms] {
        set sibling [$load getInst]
        if {[$load isOutputSignal] || ![string match clock_tree_* [$sibling getName]]} continue
        lassign [pin_point $load] - sibling_x sibling_y
        set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set lower_net [[$sibling findITerm Y] getNet]
        }
      }
      if {$lower_net ne ""} {
        lappend moves $pin $lower_net
        continue
      }
    }
    set sizing_only [expr {$round >= $::env(CLOCK_BALANCE_ROUNDS) - $::env(CLOCK_SIZING_ROUNDS)}]
    if {$error < -$::env(CLOCK_PAD_PS) && !$sizing_only} {
      lappend pads $pin
      continue
    }
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor
    if {[is_clock_gate $inst]} {
      set ladder [lrange $gate_sizes [lsearch $gate_sizes [dict get $minimum_size $inst]] end]
    } else {
      set ladder $buffer_sizes
    }
    set position [lsearch $ladder $size]
    set position [expr {$error > 0 ? $position + 1 : $position - 1}]
    if {$position >= [llength $ladder] && $upper_net ne "" && $round < $::env(CLOCK_MOVE_ROUNDS)} {
      lappend moves $pin $upper_net
      continue
    }
    if {$position < 0 || $position >= [llength $ladder]} continue
    lappend steps $inst [lindex $ladder $position]_ASAP7_75t_$flavor
  }
  puts [format "Clock tree, balance round %d: sinks at %.1f ps, worst load %.1f ps off, %d moved, %d delayed, %d resized" \
    $round $target $worst [expr {[llength $moves] / 2}] [llength $pads] [expr {[llength $steps] / 2}]]
  if {![llength $steps] && ![llength $moves] && ![llength $pads]} break
  foreach pin $pads {
    set net [$pin getNet]
    lassign [pin_point $pin] - x y
    [add_buffer $::env(CLOCK_PAD_BUFFER) clock_pad $x $y [list $pin]] connect $net
  }
  foreach {inst master} $steps {
    $inst swapMaster [$db findMaster $master]
  }
  foreach {pin net} $moves {
    $pin disconnect
    $pin connect $net
  }
}

# LEAF BALANCE
# Each leaf and branch buffer is then sized against the same mean, one step a round, which
# evens out the flops below one gate. A leaf still early at BUFx2 gets a delay buffer.
set leaf_sizes [linsert $buffer_sizes 0 BUFx2]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(leaf|branch)_} [$inst getName]]} continue
  set lead 0
  set gate [clock_driver [[$inst findITerm A] getNet]]
  while {$gate ne "" && [is_clock_buffer $gate]} {
    set gate [clock_driver [[$gate findITerm A] getNet]]
  }
  if {$gate ne "" && [dict exists $::env(GATE_CLOCK_ADVANCE) [$gate getName]]} {
    set lead [dict get $::env(GATE_CLOCK_ADVANCE) [$gate getName]]
  }
  lappend leaf_buffers [list $inst [sinks_below [$inst findITerm A] $lead]]
}
for {set round 0} {$round < $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set target [sink_arrival $all_sinks]
  set steps {}
  set pads {}
  foreach entry $leaf_buffers {
    lassign $entry inst sinks
    set error [expr {[sink_arrival $sinks] - $target}]
    if {abs($error) <= $::env(CLOCK_BALANCE_PS)} continue
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor
    set position [expr {[lsearch $leaf_sizes $size] + ($error > 0 ? 1 : -1)}]
    # A smaller leaf raises its slew by about a fifth, so one near the limit is delayed instead.
    if {$error < 0 && [sink_slew [[output_iterm $inst] getNet]] > $max_slew / 1.2} {
      set position -1
    }
    if {$position < 0 && $error < -$::env(CLOCK_PAD_PS)} {
      lappend pads [$inst findITerm A]
      continue
    }
    if {$position < 0 || $position >= [llength $leaf_sizes]} continue
    lappend steps $inst [lindex $leaf_sizes $position]_ASAP7_75t_$flavor
  }
  puts "Clock tree, leaf round $round: [expr {[llength $steps] / 2}] resized, [llength $pads] delayed"
  if {![llength $steps] && ![llength $pads]} break
  foreach {inst master} $steps {
    $inst swapMaster [$db findMaster $master]
  }
  foreach pin $pads {
    set net [$pin getNet]
    lassign [pin_point $pin] - x y
    [add_buffer $::env(CLOCK_PAD_BUFFER) clock_pad $x $y [list $pin]] connect $net
  }
}
# CLOCK SLEW
# Any gate or buffer whose flops are still beyond CLOCK_MAX_SLEW_PS at SS is sized up, one
# step a round.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set steps {}
  set stuck {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst] && !([is_clock_buffer $inst] && [string match clock_* [$inst getName]])} continue
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [sink_slew $net] <= $max_slew} continue
    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor
    if {[is_clock_gate $inst]} {
      set ladder $gate_sizes
    } else {
      set ladder $leaf_sizes
    }
    set position [expr {[lsearch $ladder $size] + 1}]
    if {$position >= [llength $ladder]} {
      lappend stuck [$inst getName]
      continue
    }
    lappend steps $inst [lindex $ladder $position]_ASAP7_75t_$flavor
  }
  puts "Clock tree, slew round $round: [expr {[llength $steps] / 2}] resized, [llength $stuck] at their largest size"
  if {![llength $steps]} break
  foreach {inst master} $steps {
    $inst swapMaster [$db findMaster $master]
  }
}
foreach name $stuck {
  puts "Clock tree: $name drives flops beyond $max_slew ps of slew at its largest size"
}
detailed_placement
estimate_parasitics -placement

# LAGGED FLOPS
# The flops in CLOCK_LAG_FLOPS take their clock through one more buffer below their leaf, so
# that they capture later than the rest. Each group's reason is in the specification.
set lag_pins [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(CLOCK_LAG_FLOPS) {
    if {[string match $pattern $name]} {
      set clock_pin [$inst findITerm CLK]
      dict lappend lag_pins [[$clock_pin getNet] getName] $clock_pin
      break
    }
  }
}
if {[llength $::env(CLOCK_LAG_FLOPS)] && ![dict size $lag_pins]} {
  error "clock_tree: CLOCK_LAG_FLOPS matches no flop"
}
dict for {net_name pins} $lag_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([mean $xs])}]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  [add_buffer $::env(CLOCK_LAG_BUFFER) clock_lag $x $y $pins] connect [$block findNet $net_name]
}
puts "Clock tree: [dict size $lag_pins] lag buffers for [llength [concat {*}[dict values $lag_pins]]] flops"
detailed_placement
estimate_parasitics -placement

# CLOCK REPORT
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts [format "Clock tree: %s registers at %.1f ps mean, %.1f to %.1f ps" [get_name $clock] [mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] && [is_clock_buffer $inst]} {
    dict incr buffer_masters [[$inst getMaster] getName]
  }
}
puts "Clock tree buffers: $buffer_masters"
foreach gate [lrange $drivers 1 end] {
  dict incr gate_masters [[$gate getMaster] getName]
}
puts "Clock gates: $gate_masters"

# SCAN CHAINS
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl

# SETUP REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair. Hold
# is repaired afterwards with the fast corner alone (hold_repair.tcl).
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
