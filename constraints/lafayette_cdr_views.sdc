# CLOCKS
# Every register is clocked from clk here, and reg_clk is left undefined. write_timing_model
# writes arcs only against a clock's port, so a clock generated on the gate output would leave
# the AXI port without arcs. The chip times the AXI port in two core periods.
create_clock -name clk -period 941 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports scan_en]

# RESETS
# A synchronizer takes the reset at any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# DRIVERS
# clk has no driving cell, because write_timing_model would add its delay, about 30 ps at SS,
# to every arc. Port delays, loads, uncertainty and derates are left out, since the model is
# written without them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
