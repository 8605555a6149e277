# GATED BRANCHES
# The tree builder balances each gate's input against the flops, so the flops behind a gate
# come late by the gate and its own subtree. Behind the register clock gate, whose subtree
# holds gates of its own, that reaches several hundred ps. Each gate is therefore moved up its
# branch of tree buffers to the net whose arrival brings its flops nearest the mean of the
# flops on the free tree. Outer gates move first, judged by every flop below them, and the
# gates inside them follow.
# The SRAMs are clocked ahead of the flops by SRAM_CLOCK_ADVANCE_PS, because their read data
# feeds the running-sum adders with 240 ps of clock-to-output at the slow corner. Their input
# paths start at flops and have the slack to spare.
# Gates in GATE_CLOCK_ADVANCE are likewise set ahead by the given ps. The loop gain registers
# feed the loop filter's multipliers in one core period, and they launch from the deepest branch,
# below the register clock gate, where OCV costs about 25 ps. They change only on a register
# write, and their other loads are the read data multiplexer, so their hold paths have room.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Returns the instance that drives a net, or an empty string at a port.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Returns the clock gates above a clock pin, the nearest first.
proc clock_gates_of {pin} {
  set gates {}
  set net [$pin getNet]
  while {[set driver [clock_driver $net]] ne ""} {
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend gates $driver
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

proc pin_arrival {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Moves a gate to the buffered net up its branch whose arrival is nearest the gate's own less
# the given lateness, and returns 1 if it moved.
proc move_gate_up {gate late} {
  set clock_pin [$gate findITerm CLK]
  set wanted [expr {[pin_arrival $clock_pin] - $late}]
  set best [$clock_pin getNet]
  set best_error $late
  set net $best
  while {[set driver [clock_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set upper [clock_driver $net]
    if {$upper eq ""} break
    set output ""
    foreach iterm [$upper getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set error [expr {abs([pin_arrival $output] - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq [$clock_pin getNet]} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $best
  return 1
}

# Moves each gate of a level to the buffered net up its branch whose arrival is nearest the
# one wanted. The clock port's own net is never taken, since its wire has no buffer.
proc balance_level {level} {
  estimate_parasitics -placement
  set free {}
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      set pin [$inst findITerm CLK]
      set arrival [pin_arrival $pin]
    } elseif {$master_name eq "fakeram_256x64"} {
      set pin [$inst findITerm clk]
      set arrival [expr {[pin_arrival $pin] + $::env(SRAM_CLOCK_ADVANCE_PS)}]
    } else {
      continue
    }
    set gates [clock_gates_of $pin]
    if {![llength $gates]} {
      lappend free $arrival
    } elseif {[llength $gates] > $level} {
      dict lappend groups [lindex $gates end-$level] $arrival
    }
  }
  set target [mean $free]

  set moved 0
  dict for {gate arrivals} $groups {
    set late [expr {[mean $arrivals] - $target}]
    if {[dict exists $::env(GATE_CLOCK_ADVANCE) [$gate getName]]} {
      set late [expr {$late + [dict get $::env(GATE_CLOCK_ADVANCE) [$gate getName]]}]
    }
    if {$late < 10.0} continue
    incr moved [move_gate_up $gate $late]
  }
  puts "Clock balance, gate level $level: free flops at [format %.1f $target] ps, $moved gates moved"
}

balance_level 0
balance_level 1

# SRAMS AGAINST THEIR SUMS
# The running sums capture the SRAM's read data. Gates are only ever moved earlier, so the
# sums' gate can stay well ahead of the free flops, and the SRAM's lead over the free flops
# is then no lead over its sums. Each SRAM's gate is moved further up its branch until the SRAM
# leads the mean of its own sums registers by SRAM_CLOCK_ADVANCE_PS.
estimate_parasitics -placement
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set prefix "[regsub {\.u_ram\.u_macro$} [$inst getName] {}].sum_"
  set arrivals {}
  foreach flop [$block getInsts] {
    if {[string first $prefix [$flop getName]] == 0 && [regexp {^SDF} [[$flop getMaster] getName]]} {
      lappend arrivals [pin_arrival [$flop findITerm CLK]]
    }
  }
  set sram_pin [$inst findITerm clk]
  set gate [lindex [clock_gates_of $sram_pin] 0]
  if {![llength $arrivals] || $gate eq ""} {
    error "Clock balance: no sums registers or gate found for [$inst getName]"
  }
  set late [expr {[pin_arrival $sram_pin] + $::env(SRAM_CLOCK_ADVANCE_PS) - [mean $arrivals]}]
  if {$late >= 10.0} {
    incr moved [move_gate_up $gate $late]
  }
}
puts "Clock balance, SRAMs against their sums: $moved gates moved"

# Buffers left without loads are removed, from the leaves up.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set removed 1
  }
}
estimate_parasitics -placement
