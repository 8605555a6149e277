source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
set swaps [open $::env(OBJECTS_DIR)/eco_$::env(ECO_REPAIR)_$::env(CORNERS).swaps]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap $line names no cell or master"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
puts "ECO $::env(ECO_REPAIR) at $::env(CORNERS): $count swaps applied"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
