set failures {}
set port_skew_limit 30.0 ;# ps from the clock's mean arrival, at every corner
set flop_skew_limit 40.0 ;# ps from a clock's earliest flop to its latest, at every corner

proc verdict {} {
  foreach failure $::failures {
    puts "FAIL: $failure"
  }
  if {[llength $::failures]} {
    puts "clock_report: [llength $::failures] failures"
    exit 1
  }
  puts "clock_report: clean"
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
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    lappend failures "parasitics $spef cannot be read"
  }
}
# With two corners in one session, OpenSTA gives reg_clk the source latency of one corner at the
# other as well. Each corner therefore takes a session of its own.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] != 1} {
  lappend failures "exactly one corner must be loaded, not '$corners'"
}
if {![info exists ::env(GATE_CLOCK_ADVANCE)]} {
  lappend failures "GATE_CLOCK_ADVANCE is not set, so the gates clocked ahead are unknown"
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
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "clock_report: applying [file tail $::env(CHECK_CASE)]"
  if {[catch {source $::env(CHECK_CASE)} message]} {
    refuse "cannot apply $::env(CHECK_CASE): $message"
  }
}

# GATES CLOCKED AHEAD
# The flops whose nearest gate is listed are set ahead of the others by the tree, so they are
# kept out of the flop skew. A listed gate that the design lacks would let them back in.
set advanced_gates [dict create]
set gate_list $::env(GATE_CLOCK_ADVANCE)
if {[catch {llength $gate_list} length] || $length % 2} {
  lappend failures "GATE_CLOCK_ADVANCE '$gate_list' is no list of instance and ps pairs"
  set gate_list {}
}
foreach {name advance} $gate_list {
  set gate [$block findInst $name]
  if {![string is double -strict $advance]} {
    lappend failures "GATE_CLOCK_ADVANCE gives $name an advance of '$advance', which is no number of ps"
  } elseif {$gate eq "NULL"} {
    lappend failures "GATE_CLOCK_ADVANCE names $name, which the design does not contain"
  } elseif {![string match ICG* [[$gate getMaster] getName]]} {
    lappend failures "GATE_CLOCK_ADVANCE names $name, a [[$gate getMaster] getName] and no clock gate"
  } else {
    dict set advanced_gates $name $advance
  }
}

# FLOPS CLOCKED LATE
# The flops in CLOCK_LAG_FLOPS take their clock through one more buffer on purpose, so they are
# kept out of the flop skew as well, and reported as a group of their own.
if {![info exists ::env(CLOCK_LAG_FLOPS)]} {
  lappend failures "CLOCK_LAG_FLOPS is not set, so the flops clocked late are unknown"
  set lag_patterns {}
} else {
  set lag_patterns $::env(CLOCK_LAG_FLOPS)
}
foreach pattern $lag_patterns {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend failures "CLOCK_LAG_FLOPS names $pattern, which matches no instance"
  }
}

proc lagged {name} {
  foreach pattern $::lag_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# CONSTRAINTS
# The flow leaves scan_en free for hold repair. Functional mode holds it low.
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  refuse "cannot read $::env(CHECK_SDC): $message"
}
if {![llength [all_clocks]]} {
  refuse "[file tail $::env(CHECK_SDC)] defines no clock"
}

# PARASITICS
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    refuse "cannot read $spef: $message"
  }
  set parasitics "extracted parasitics from [file tail $spef]"

  # A driver of a loaded clock net that the file leaves out would be timed with no wire at all.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![llength [get_property $pin clocks]]} continue
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    refuse "[file tail $spef] has no parasitics for [llength $missing] clock nets, such as [join [lrange $missing 0 4] {, }]"
  }
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      append parasitics ", although the database is routed"
      break
    }
  }
}
puts "clock_report: [file tail $::env(CHECK_ODB)] at the $corners corner, $parasitics"

# CLOCK ROOTS
# A generated clock starts at its gate's output, so the gate that makes reg_clk is the root of
# its clock and not a gate within it.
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
    if {[string match ICG* $master_name]} {
      if {$driver ni $::roots} {
        set gate $driver
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set gate [gate_above [[$driver findITerm A] getNet]]
    } else {
      lappend ::failures "clock net [$net getName] is driven by $master_name, which the report cannot trace"
    }
  }
  dict set ::gate_of_net $net $gate
  return $gate
}
set gate_of_net [dict create]

# Returns the latency of the rising edge at a clock pin, taken midway between early and late as
# the port budgets count it, or an empty string without exactly one rising clock arrival.
proc rising_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set report [sta::redirect_string_end]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
    set edge [[sta::find_clock $clock] time rise]
    dict set found $clock [expr {($early + $late) / 2.0 - $edge}]
  }
  if {[dict size $found] != 1} {
    return {}
  }
  return [lindex $found 1]
}

# CLOCK SINKS
# Each sink is {clock arrival group gate}, keyed by instance, where gate is the nearest clock
# gate above a gated flop. A macro is no register to OpenSTA, so the SRAM clock pins are found
# as the macro pins that a clock reaches.
set sink_pins [all_registers -clock_pins]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      lappend sink_pins $pin
    }
  }
}
set gate_cells [get_cells -quiet -filter "ref_name =~ ICG*" *]
foreach cell $gate_cells {
  lappend sink_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

set sinks [dict create]
set unclocked {}
foreach pin $sink_pins {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $sinks $name]} continue
  set clocks [get_property $pin clocks]
  set arrival [expr {[llength $clocks] == 1 ? [rising_arrival $pin] : ""}]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set gate_name ""
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set group gate
  } elseif {[set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]] ne ""} {
    set group gated
    set gate_name [$gate getName]
  } else {
    set group free
  }
  dict set sinks $name [list [get_name $clocks] $arrival $group $gate_name]
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins have no single rising clock arrival, such as [join [lrange $unclocked 0 4] {, }]"
}

# Returns {count min mean max skew} with one decimal.
proc statistics {values} {
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# INSERTION AND SKEW
# The mean that the port budgets count from is the one that the constraints take from
# mean_clock_arrival, over every register of the clock with gates and macros left out. The
# flops here must give the same figure.
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_means [dict create]
foreach clock $clock_names {
  foreach group {flops gated free sram gate} {
    set values {}
    dict for {name sink} $sinks {
      lassign $sink sink_clock arrival sink_group
      if {$sink_clock eq $clock && ($sink_group eq $group || ($group eq "flops" && $sink_group in {gated free}))} {
        lappend values $arrival
      }
    }
    lassign [statistics $values] count low mean high skew
    puts "clock_report: clock=$clock corner=$corners sinks=$group count=$count min_ps=$low mean_ps=$mean max_ps=$high skew_ps=$skew"
    if {$group eq "flops"} {
      set flop_mean $mean
    }
  }
  if {$flop_mean eq "-"} {
    lappend failures "$clock reaches no flop"
    continue
  }
  if {[catch {mean_clock_arrival $clock} mean]} {
    lappend failures "mean_clock_arrival cannot measure $clock: $mean"
    continue
  }
  if {abs($mean - $flop_mean) > 0.5} {
    lappend failures [format "%s flops have a mean arrival of %.1f ps, but mean_clock_arrival gives %.1f ps" \
      $clock $flop_mean $mean]
  }
  dict set clock_means $clock $mean
}

# FLOP SKEW
# The loop gain registers stay in the mean above, which the port budgets count from, and are
# left out only here.
foreach clock $clock_names {
  if {![dict exists $clock_means $clock]} continue
  set mean [dict get $clock_means $clock]
  set offsets [dict create sram {} lagged {}]
  foreach name [dict keys $advanced_gates] {
    dict set offsets $name {}
  }
  set flops {}
  dict for {name sink} $sinks {
    lassign $sink sink_clock arrival group gate_name
    if {$sink_clock ne $clock} continue
    if {$group eq "sram"} {
      dict lappend offsets sram [expr {$arrival - $mean}]
    } elseif {$group in {gated free} && [lagged $name]} {
      dict lappend offsets lagged [expr {$arrival - $mean}]
    } elseif {$group in {gated free} && [dict exists $advanced_gates $gate_name]} {
      dict lappend offsets $gate_name [expr {$arrival - $mean}]
    } elseif {$group in {gated free}} {
      lappend flops [list $name $arrival]
    }
  }

  dict for {offset_group values} $offsets {
    lassign [statistics $values] count low offset_mean
    puts [format "clock_report: clock=%s corner=%s offset_group=%s count=%d clock_mean_ps=%.1f mean_offset_ps=%s" \
      $clock $corners $offset_group $count $mean $offset_mean]
  }

  if {![llength $flops]} {
    lappend failures "$clock has no flops outside the groups clocked ahead"
    continue
  }
  set flops [lsort -real -index 1 $flops]
  lassign [lindex $flops 0] earliest earliest_arrival
  lassign [lindex $flops end] latest latest_arrival
  set skew [expr {$latest_arrival - $earliest_arrival}]
  puts [format "clock_report: clock=%s corner=%s flop_skew_ps=%.1f limit_ps=%.0f flops=%d earliest=%s earliest_ps=%.1f latest=%s latest_ps=%.1f" \
    $clock $corners $skew $flop_skew_limit [llength $flops] $earliest $earliest_arrival $latest $latest_arrival]
  if {$skew > $flop_skew_limit} {
    lappend failures [format "%s flop skew at %s from %s at %.1f ps to %s at %.1f ps is %.1f ps, above %.0f ps" \
      $clock $corners $earliest $earliest_arrival $latest $latest_arrival $skew $flop_skew_limit]
  }
}

# PORT CLOCKS
# The scan and reset ports are told apart only to name their registers in the report.
set port_names [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set test_ports {}
foreach pattern {scan_en {scan_in\[*\]} {scan_out\[*\]} rst_n reg_rst_n} {
  set names [lsearch -all -inline -glob $port_names $pattern]
  if {![llength $names]} {
    lappend failures "port [string map {\\ {}} $pattern] matches no port"
  }
  lappend test_ports {*}$names
}

# Each input takes the clocks of its input delays, as the arrivals at the pin carry them. Each
# output takes the clock of its output delay, at the end of its worst path.
sta::worst_slack_cmd max
set port_groups [dict create]
set unclocked_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set port_clocks {}
  if {$direction eq "input"} {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] clk_src} [[$paths next] tag] -> clock]} {
        lappend port_clocks $clock
      }
    }
    $paths finish
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
    if {[llength $paths]} {
      set clock [get_property [lindex $paths 0] endpoint_clock]
      if {$clock ne "" && $clock ne "NULL"} {
        lappend port_clocks [get_name $clock]
      }
    }
  }
  if {![llength $port_clocks]} {
    lappend unclocked_ports $name
    continue
  }
  set kind [expr {$name in $test_ports ? "test" : "data"}]
  foreach clock [lsort -unique $port_clocks] {
    dict lappend port_groups "$clock $kind $direction" $port
  }
}
puts "clock_report: corner=$corners ports_without_clocked_path=[llength $unclocked_ports] first=[join [lrange $unclocked_ports 0 9] ,]"

# Returns the cells at the far end of paths from the inputs and to the outputs.
proc port_cells {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
      if {![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
      if {![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $cells]
}

# PORT REGISTERS
# Every register at the far end of a path from or to a port of the clock is held to the bar,
# reset synchronizers and scan chain ends included. A clock gate is part of the tree and no
# register of the mean, so a gate whose enable is on a port path is reported apart and not held
# to the bar. Its enable is still timed by the gating check at the gate's own clock arrival.
foreach clock $clock_names {
  if {![dict exists $clock_means $clock]} continue
  set mean [dict get $clock_means $clock]
  set offsets [dict create registers {} data_registers {} test_registers {} gates {}]
  set beyond {}
  set stray {}
  set seen {}
  foreach kind {data test} {
    set inputs [expr {[dict exists $port_groups "$clock $kind input"] ? [dict get $port_groups "$clock $kind input"] : {}}]
    set outputs [expr {[dict exists $port_groups "$clock $kind output"] ? [dict get $port_groups "$clock $kind output"] : {}}]
    foreach name [port_cells $inputs $outputs] {
      if {$name in $seen} continue
      lappend seen $name
      if {![dict exists $sinks $name]} {
        lappend stray $name
        continue
      }
      lassign [dict get $sinks $name] sink_clock arrival group
      set offset [expr {$arrival - $mean}]
      if {$group eq "gate"} {
        dict lappend offsets gates $offset
        continue
      }
      dict lappend offsets registers $offset
      dict lappend offsets ${kind}_registers $offset
      if {abs($offset) > $port_skew_limit} {
        lappend beyond [list $name $arrival $offset [expr {abs($offset)}] $kind]
      }
    }
  }
  if {[llength $stray]} {
    lappend failures "[llength $stray] $clock port paths end at cells that are no clocked sink, such as [join [lrange $stray 0 4] {, }]"
  }

  foreach {kind label} {registers port_registers data_registers data_port_registers test_registers scan_and_reset_port_registers gates port_gates} {
    set values [dict get $offsets $kind]
    lassign [statistics $values] count low kind_mean high
    set worst [expr {$count ? [format %.1f [tcl::mathfunc::max {*}[lmap offset $values {expr {abs($offset)}}]]] : "-"}]
    set own_mean [expr {$count ? [format %.1f [expr {$mean + $kind_mean}]] : "-"}]
    puts [format "clock_report: clock=%s corner=%s %s=%d clock_mean_ps=%.1f own_mean_ps=%s min_offset_ps=%s max_offset_ps=%s worst_ps=%s limit_ps=%.0f" \
      $clock $corners $label $count $mean $own_mean $low $high $worst $port_skew_limit]
  }

  set registers [dict get $offsets registers]
  if {![llength $registers]} {
    lappend failures "$clock has no registers on port paths"
    continue
  }
  # The worst 20 are named, and the count covers the rest.
  set beyond [lsort -real -decreasing -index 3 $beyond]
  foreach entry [lrange $beyond 0 19] {
    lassign $entry name arrival offset size kind
    lappend failures [format "%s port register %s arrives at %.1f ps, %+.1f ps from the mean of %.1f ps%s" \
      $clock $name $arrival $offset $mean [expr {$kind eq "test" ? ", on a scan or reset path" : ""}]]
  }
  if {[llength $beyond]} {
    lappend failures [format "%s port registers beyond %.0f ps of the mean at %s: %d of %d, worst %.1f ps" \
      $clock $port_skew_limit $corners [llength $beyond] [llength $registers] [lindex $beyond 0 3]]
  }
}

verdict
