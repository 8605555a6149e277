set failures {}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# Every object query of the SDC is recorded, so that a name that matches nothing fails the
# check instead of leaving a warning.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# TIMING CHECKS
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked objects with [file tail $::env(CHECK_SDC)]"
}

# SCAN ENABLE
# Where scan_en is free (shift, and the flow's view of func), every test enable of a flop or
# clock gate must have a setup and a hold check from it, and in shift every scan input must be
# timed. A constant scan_en, or a gate that passes no clock, leaves such pins without a path.
proc untimed {pins side} {
  set count 0
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      incr count
    }
  }
  return $count
}

set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
set shift [expr {[info exists ::env(CHECK_SHIFT)] && $::env(CHECK_SHIFT)}]
if {$scan_enable_free || $shift} {
  set groups [list \
    "flop test enables" [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"] \
    "clock gate test enables" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]]
  if {$shift} {
    lappend groups "scan inputs" [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
  }
  foreach {group pins} $groups {
    foreach side {max min} check {setup hold} {
      set missing [untimed $pins $side]
      puts "check_place: $check checks on [expr {[llength $pins] - $missing}] of [llength $pins] $group"
      if {$missing} {
        lappend failures "$group without a $check check: $missing of [llength $pins]"
      }
    }
  }
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
# The cells are not legalized yet, so only the grid and the fixed cells are traced.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "power grid of $net_name: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_place: [llength $failures] failures with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "check_place: clean with [file tail $::env(CHECK_SDC)]"
