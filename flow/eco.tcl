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
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing_helper -$repair

# Unchanged cells are locked while the new and resized ones are legalized, so that only those
# move and few wires need routing again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, moved or resized cell are removed, so that the router rebuilds
# them to the new pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO $repair at $corner: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

# ROUTING
# With nothing changed, the router is not run again, since its first passes alone take
# several minutes at this size.
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${repair}_${corner}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_${repair}_${corner}_antenna.log]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${repair}_${corner}_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO $repair left unrouted nets"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "ECO $repair at $corner, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
