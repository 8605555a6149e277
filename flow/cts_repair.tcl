set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM joins the leaf net of its gate's subtree whose flops lie nearest, or the gate's own
# net when the gate clocks nothing else.
dict for {name net_name} $::sram_clock_nets {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best [$block findNet $net_name]
  set best_distance inf
  set nets [list $best]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  $pin connect $best
}

source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
