set failures {}
set slvt_limit 0.25 ;# of standard cells
set gated_floor 0.90 ;# of flops

proc verdict {} {
  foreach failure $::failures {
    puts "FAIL: $failure"
  }
  if {[llength $::failures]} {
    puts "cell_shares: [llength $::failures] failures"
    exit 1
  }
  puts "cell_shares: clean"
  exit 0
}

proc refuse {message} {
  lappend ::failures $message
  verdict
}

# INPUTS
foreach name {CHECK_ODB CHECK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    lappend failures "input $name is not given or cannot be read"
  }
}
if {[llength $failures]} {
  verdict
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  refuse "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
puts "cell_shares: [file tail $::env(CHECK_ODB)]"

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "cell_shares: applying [file tail $::env(CHECK_CASE)]"
  if {[catch {source $::env(CHECK_CASE)} message]} {
    refuse "cannot apply $::env(CHECK_CASE): $message"
  }
}

# CONSTRAINTS
# The constraints are read only for the sources of the generated clocks.
set ::env(SCAN_ENABLE_FREE) 0
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  refuse "cannot read $::env(CHECK_SDC): $message"
}

# THRESHOLD VOLTAGE
# Taps, fill and decap are physical only and are left out. Tie cells are counted, since they
# are netlist cells in a flavour of their own.
set flavours [dict create SL 0 L 0 R 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[is_physical_only_master $master]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}
foreach name [lsort -unique $unknown] {
  lappend failures "$name has no known threshold voltage"
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [dict get $flavours SL]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "cell_shares: cells=%d slvt=%d lvt=%d rvt=%d physical_only=%d macros=%d slvt_pct=%.2f limit_pct=%.0f" \
  $cells $slvt [dict get $flavours L] [dict get $flavours R] $physical $macros $share [expr {100 * $slvt_limit}]]
if {!$cells} {
  lappend failures "no standard cells found"
} elseif {$slvt > $slvt_limit * $cells} {
  lappend failures [format "SLVT share above %.0f%%: %d of %d standard cells (%.2f%%)" \
    [expr {100 * $slvt_limit}] $slvt $cells $share]
}

# CLOCK GATES
# The gate at the source of a generated clock is that clock's root, as the register clock gate
# is for reg_clk. A flop below it and no other gate runs free in its own domain.
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      lappend roots [[sta::sta_to_db_pin $source] getInst]
    }
  }
}

# Returns the clock gate nearest above a clock net, or an empty string on the free tree.
proc gate_above {net} {
  if {[dict exists $::gate_of_net $net]} {
    return [dict get $::gate_of_net $net]
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name] && $driver ni $::roots} {
      set gate $driver
    } elseif {[string match ICG* $master_name]} {
      set gate [gate_above [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set gate [gate_above [[$driver findITerm A] getNet]]
    } else {
      lappend ::failures "clock net [$net getName] is driven by $master_name, which cannot be traced"
    }
  }
  dict set ::gate_of_net $net $gate
  return $gate
}
set gate_of_net [dict create]

# Returns 1 when a clock gate that is the root of a generated clock lies above a net.
proc root_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {$driver in $::roots} {
      return 1
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [root_above [[$driver findITerm A] getNet]]
    }
  }
  return 0
}

# FLOPS
set flops 0
set gated 0
set below_root 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master_name]} continue
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend failures "[get_full_name $cell] ($master_name) has no clock net on a CLK pin"
    continue
  }
  if {[gate_above [$clock_pin getNet]] ne ""} {
    incr gated
  } elseif {[root_above [$clock_pin getNet]]} {
    incr below_root
  }
}

# A flop master without a Liberty view would be missed above, so the names are counted too.
set named 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr named
  }
}
if {$named != $flops} {
  lappend failures "$named flops by cell name, but $flops edge-triggered registers in Liberty"
}

set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "cell_shares: flops=%d gated=%d free=%d free_below_clock_root=%d gated_pct=%.2f floor_pct=%.0f" \
  $flops $gated [expr {$flops - $gated}] $below_root $share [expr {100 * $gated_floor}]]
if {!$flops} {
  lappend failures "no flops found"
} elseif {$gated < $gated_floor * $flops} {
  lappend failures [format "gated flop share below %.0f%%: %d of %d flops (%.2f%%)" \
    [expr {100 * $gated_floor}] $gated $flops $share]
}

verdict
