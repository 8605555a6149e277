set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM joins the leaf net of its gate's subtree whose flops lie nearest. A gate that
# clocks nothing else drives the SRAM through a buffer beside the pin, because an ICGx1 takes
# near 200 ps into the SRAM's clock pin at the slow corner.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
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
  if {$best_distance ne "inf"} {
    $pin connect $best
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set buffered [odb::dbNet_create $block "${name}_clock"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect

source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# SETUP REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair. Hold
# is repaired afterwards with the fast corner alone (hold_repair.tcl).
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
