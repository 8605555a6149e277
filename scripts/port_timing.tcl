source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "port_timing: one corner must be loaded, not '$::env(CORNERS)'"
}

# DESIGN
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# Every port is timed from the edge at the clk pin, with no external delay or load, which is
# the frame in which a timing model gives its arcs.
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Returns the worst requirement in ps over the path ends, or "-" when there are none.
proc requirement {ends check} {
  set worst -
  foreach end $ends {
    if {![$end is_check] && ![$end is_gated_clock]} continue
    set arrival [$end data_arrival_time]
    set clock [$end target_clk_delay]
    if {$check eq "setup"} {
      set value [expr {($arrival - $clock + [$end margin]) * 1e12}]
    } else {
      set value [expr {($clock - $arrival + [$end margin]) * 1e12}]
    }
    if {$worst eq "-" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc figure {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.2f $value]
}

# The file is written under a temporary name, so that a session that stops leaves none.
set out [open $::env(CHECK_TIMING_OUT).part w]
puts $out "corner $::env(CORNERS)"
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $out "die [format %.3f [expr {[$die dx] / double($dbu)}]] [format %.3f [expr {[$die dy] / double($dbu)}]]"

# INPUTS
set through {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach check {setup hold} path_delay {max min} {
    set values {}
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $path_delay -group_path_count 10 \
        -endpoint_path_count 1]
      lappend values [figure [requirement $ends $check]]
      foreach end $ends {
        if {[$end is_output_delay]} {
          lappend through $name
        }
      }
    }
    if {$values ne {- -}} {
      puts $out "$check $name [join $values { }]"
    }
  }
}
foreach name [lsort -unique $through] {
  puts $out "through $name"
}

# OUTPUTS
foreach port [all_outputs] {
  set name [get_full_name $port]
  set values {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set value -
    foreach end $ends {
      if {[$end is_output_delay] && [get_property $end startpoint_clock] ne "NULL"} {
        set value [expr {[$end data_arrival_time] * 1e12}]
      }
    }
    lappend values [figure $value]
  }
  if {$values ne {- -}} {
    puts $out "output $name [join $values { }]"
  }
}

# REFERENCE PINS
# The port budgets count from the registers that the mode constraints name as reference pins.
set file [open $::env(CHECK_REFERENCE_SDC) r]
set text [read $file]
close $file
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
  regexp {\{([^\}]+)\}} $name -> name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "port_timing: reference pin $name is not in the design"
  }
  puts $out "reference $name [figure [get_property $pin arrival_max_rise]]"
}
close $out
file rename -force $::env(CHECK_TIMING_OUT).part $::env(CHECK_TIMING_OUT)
puts "port_timing: wrote $::env(CHECK_TIMING_OUT)"
