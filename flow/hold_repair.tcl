# The flow runs this with the fast corner alone. With both corners in one session, OpenSTA
# gives reg_clk the slow corner's latency up to its gate at the fast corner too, and hold
# repair would then pad every path into the register file.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# HOLD REPAIR
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -hold
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
