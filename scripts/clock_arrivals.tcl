# Writes the rising arrival at SS of every clock pin (flops, SRAMs, clock gates and clock
# buffers) of ARRIVALS_ODB, one line each: pin, cell, arrival in ps, driver of its net. The
# parasitics are those of ARRIVALS_SPEF when it is given, and otherwise placement estimates
# with the clock wire figures ARRIVALS_WIRE_RC ("resistance capacitance"). Used by
# make clock-wire-fit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {ARRIVALS_ODB ARRIVALS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_arrivals: $name is not given"
    exit 1
  }
}
read_db $::env(ARRIVALS_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
  read_spef $::env(ARRIVALS_SPEF)
} elseif {[info exists ::env(ARRIVALS_WIRE_RC)] && [llength $::env(ARRIVALS_WIRE_RC)] == 2} {
  lassign $::env(ARRIVALS_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
} else {
  puts "clock_arrivals: neither ARRIVALS_SPEF nor ARRIVALS_WIRE_RC is given"
  exit 1
}

# Midway between early and late, as check-clock counts it.
proc rising_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set report [sta::redirect_string_end]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
    dict set found $clock [expr {($early + $late) / 2.0 - [[sta::find_clock $clock] time rise]}]
  }
  if {[dict size $found] != 1} {
    return -
  }
  return [format %.3f [lindex $found 1]]
}

set pins [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
foreach cell [get_cells -quiet clock_*] {
  lappend pins [get_pins -of_objects $cell -filter "direction == input"]
}
set out [open $::env(ARRIVALS_OUT) w]
foreach pin $pins {
  set driver -
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  puts $out "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [rising_arrival $pin] $driver"
}
close $out
puts "clock_arrivals: [llength $pins] pins written to $::env(ARRIVALS_OUT)"
