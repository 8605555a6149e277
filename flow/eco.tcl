# Each pass loads one corner alone. With both corners in one session, OpenSTA gives reg_clk
# the slow corner's latency up to its gate at the fast corner too, so hold would be judged
# wrongly.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set repair $::env(ECO_REPAIR)
set corner $::env(CORNERS)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
estimate_parasitics -placement
set spef $::env(OBJECTS_DIR)/eco_${repair}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

puts "ECO $repair at $corner, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# This session only chooses the swaps, and eco_apply.tcl makes them on the routed database in
# a session of its own, because extract_parasitics drops the router's patch wires from the
# database that it reads (min-area and via enclosure patches, 14,062 M2 min-area markers).
# Cells on failing paths are swapped to the SLVT cell of the same size, which has the same
# footprint and pins, so every wire stays as routed (dbInst swapMaster). The resizer is not
# used here: in a session that did not route, its incremental global routing fails (RSZ-0074),
# its buffer moves crash (signal 11 in makeBufferedNetGroute and addDirtyNet), and even its
# threshold swaps left nets without wires. After a fresh global route the detailed router took
# the whole design again (487,360 violations at 30% of its first pass).
# Hold is repaired the other way, by swapping cells on failing paths to the next slower
# threshold voltage of the same size (SLVT to LVT, LVT to RVT). A cell is swapped only while
# its own worst setup slack at this corner is above ECO_HOLD_SETUP_MARGIN_PS, because setup is
# not seen at the slow corner in this session. The setup pass that follows would show a setup
# path that it broke.
set db [ord::get_db]
set swapped 0
set swap_file [open $::env(OBJECTS_DIR)/eco_${repair}_$corner.swaps w]
if {$repair eq "hold"} {
  set slower {SL L L R}
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 4 -slack_max 0]
    if {![llength $paths]} break
    # The paths are read in full before any setup slack is asked for or any cell swapped,
    # since either invalidates them.
    set outputs [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          dict set outputs [get_full_name $pin] $pin
        }
      }
    }
    set round_swaps 0
    dict for {pin_name pin} $outputs {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} continue
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavor]} continue
      if {[string match ICG* $base]} continue
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack eq "INF" || $setup_slack < $::env(ECO_HOLD_SETUP_MARGIN_PS)} continue
      set master [$db findMaster ${base}_ASAP7_75t_[dict get $slower $flavor]]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      puts $swap_file "[$inst getName] [$master getName]"
      incr round_swaps
    }
    incr swapped $round_swaps
    puts "ECO $repair at $corner, round $round: [llength $paths] failing paths, $round_swaps cells swapped"
    if {!$round_swaps} break
  }
} elseif {$repair eq "leakage"} {
  # An SLVT cell leaks about ten times its LVT twin, and an LVT cell several times its RVT
  # twin, with more internal power too. Each SLVT cell is swapped to LVT while its worst setup
  # slack stays above ECO_LEAKAGE_SETUP_MARGIN_PS, then each LVT cell to RVT above the larger
  # ECO_LEAKAGE_RVT_MARGIN_PS, since RVT is much slower at SS. Slack is asked for again after
  # every swap, so cells further along a path see the delay that the earlier swaps added.
  # Clock buffers and gates are left alone, since a swap there would move the tree's arrivals.
  foreach {from to margin} [list SL L $::env(ECO_LEAKAGE_SETUP_MARGIN_PS) L R $::env(ECO_LEAKAGE_RVT_MARGIN_PS)] {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp "^(.*)_ASAP7_75t_${from}\$" [[$inst getMaster] getName] -> base]} continue
      if {[string match ICG* $base]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      lappend candidates [list $inst $base]
    }
    set pass_swaps 0
    foreach candidate $candidates {
      lassign $candidate inst base
      set cell [get_cells [$inst getName]]
      set slack INF
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
          set slack $pin_slack
        }
      }
      if {$slack eq "INF" || $slack < $margin} continue
      set master [$db findMaster ${base}_ASAP7_75t_$to]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      puts $swap_file "[$inst getName] [$master getName]"
      incr pass_swaps
    }
    incr swapped $pass_swaps
    puts "ECO $repair at $corner: [llength $candidates] cells of $from, $pass_swaps swapped to $to above $margin ps"
  }
} elseif {$repair ne "setup"} {
  error "ECO $repair: only leakage, setup and hold are repaired on the routed database"
}
# Paths within ECO_SETUP_MARGIN_PS of failing count as failing, so that the routed database
# keeps a little of the setup that extraction and sign-off may take away.
# The capture flop of a failing path is swapped too, since its setup time falls with its
# threshold voltage (31.7 to 20.5 ps for SDFHx2 at SS). Launch flops are left alone, because a
# faster clock-to-output would shorten every hold path from them after the hold passes ran.
for {set round 0} {$repair eq "setup" && $round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 4 \
    -slack_max $::env(ECO_SETUP_MARGIN_PS)]
  if {![llength $paths]} break
  set round_swaps 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set capture ""
    if {![get_property $endpoint is_port]} {
      set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} continue
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} continue
      if {[regexp {^ICG} $base]} continue
      if {[regexp {^(SDF|DFF)} $base] && $inst ne $capture} continue
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      puts $swap_file "[$inst getName] ${base}_ASAP7_75t_SL"
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts "ECO $repair at $corner, round $round: [llength $paths] paths below $::env(ECO_SETUP_MARGIN_PS) ps, $round_swaps cells swapped"
  if {!$round_swaps} break
}

# LAG BUFFERS
# A path into a lagged flop (CLOCK_LAG_FLOPS) that still fails gets that flop's lag buffer one
# threshold slower, LVT to RVT, which clocks every flop on it a few ps later. It is swapped only
# while every path out of those flops keeps ECO_LAG_MARGIN_PS. No other clock cell is swapped.
if {$repair eq "setup"} {
  set lag_swaps 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set clock_net [$clock_pin getNet]
    set buffer ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match clock_lag_* [$buffer getName]]} continue
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$buffer getMaster] getName] -> base]} continue
    set spare 1
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set flop [$iterm getInst]
      foreach output [$flop getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin "[string map {\\ {}} [$flop getName]]/[[$output getMTerm] getName]"] slack_max]
        if {$slack ne "INF" && $slack < $::env(ECO_LAG_MARGIN_PS)} {
          set spare 0
        }
      }
    }
    if {!$spare} continue
    $buffer swapMaster [$db findMaster ${base}_ASAP7_75t_R]
    puts $swap_file "[$buffer getName] ${base}_ASAP7_75t_R"
    incr lag_swaps
  }
  incr swapped $lag_swaps
  puts "ECO $repair at $corner: $lag_swaps lag buffers swapped to RVT"
}

close $swap_file
puts "ECO $repair at $corner: $swapped cells swapped"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "ECO $repair at $corner, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

