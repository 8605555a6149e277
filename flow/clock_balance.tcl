# GATED BRANCHES
# The tree builder clocks each gate's input at the latency of the flops, so the flops behind a
# gate come late by the gate and its own subtree. Each gate is moved up its branch to the
# tree net whose arrival brings its flops nearest the mean of the ungated flops.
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

# Returns the clock gate above a flop, or root for a flop on the free tree.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [clock_driver $net]] ne ""} {
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return $driver
    }
    if {![string match BUF* $master_name]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

proc pin_arrival {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival $iterm]
    }
  }
}

for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    dict lappend groups [clock_gate_of $inst] [pin_arrival [$inst findITerm CLK]]
  }
  set free [dict get $groups root]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

  set moved 0
  dict for {gate arrivals} $groups {
    if {$gate eq "root"} continue
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
    if {$late < 10.0} continue
    set wanted [expr {[pin_arrival [$gate findITerm CLK]] - $late}]

    # Nets up the gate's branch of buffers, each with the arrival at its driver. A gate stays
    # below any gate above it.
    set clock_pin [$gate findITerm CLK]
    set best [$clock_pin getNet]
    set best_error $late
    set net $best
    while {[set driver [clock_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set upper [clock_driver $net]
      set arrival [expr {$upper eq "" ? 0.0 : [output_arrival $upper]}]
      set error [expr {abs($arrival - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  puts "Clock balance pass $pass: free flops at [format %.1f $target] ps, $moved gates moved"
}

# Buffers left without loads are removed, from the leaves up.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *buf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    if {$output ne "NULL" && [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set removed 1
  }
}
estimate_parasitics -placement
