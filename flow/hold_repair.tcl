# The flow runs this once with the fast corner alone and then once with the slow corner
# alone. With both corners in one session, OpenSTA gives reg_clk the slow corner's latency up
# to its gate at the fast corner too, and hold repair would then pad every path into the
# register file. The slow pass catches the few paths whose clock skew grows faster than their
# data delay at SS, such as scan_en into the test enables, which the shift mode times.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# HOLD REPAIR
# Delay cells give a hold buffer's delay for less switching power, which counts where the
# input pins keep toggling in every power state. The platform bars them, so they are freed
# for this step alone.
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}

# ISOLATED INPUTS
# The isolated inputs run from their pins through the port buffers into the AND gates of the
# cdr_isolate wrappers, which synthesis may merge with the capture registers' reset term.
# Hold buffers ahead of those gates would switch with the pins in every power state, so the
# nets up to the first gate are kept from repair, and the delay goes behind the gate, where
# it also serves the valid's path.
set pin_side_nets {}
foreach port [get_ports $::env(ISOLATED_INPUTS)] {
  set net [get_nets [get_full_name $port]]
  while {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    lappend pin_side_nets $net
    set load [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    if {![string match BUF* [get_property $load ref_name]]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
  }
}
puts "Isolated inputs: [llength $pin_side_nets] nets between the pins and their first gates kept from hold repair"
set_dont_touch $pin_side_nets
repair_timing_helper -hold
unset_dont_touch $pin_side_nets
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
