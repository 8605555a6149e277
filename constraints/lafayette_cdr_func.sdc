# CLOCKS
create_clock -name clk -period 941 [get_ports clk]

# reg_clk is clk through the register clock gate, which opens in every second core cycle, so it
# has one pulse in two core periods.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_reg_clock_gate.u_icg/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow sets SCAN_ENABLE_FREE to leave scan_en free, so that shift paths get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  # Scan muxes and clock gate test enables are off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is constant in functional mode and changes only between shift and capture, which
  # the shift mode times at 5 ns. The flow gives it three core periods from the launch edge to
  # every flop and gate of either clock (-end counts, in capture cycles), so that repair does
  # not buffer its tree for 941 ps. With the 470.5 ps input delay, that leaves 2,352.5 ps for
  # the scan_en network, less than the 2,500 ps that shift allows. The hold checks stay at
  # the launch edge.
  set_multicycle_path -setup -end 3 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold -end 2 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks reg_clk]
  set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it is derated by twice the margin of the kit cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports rot_*]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set outside [at_mean_arrival clk]

# west band samples
set_input_delay {*}$outside -max 330 [get_ports band_*]
set_input_delay {*}$outside -min 0 [get_ports band_*]

# north symbols
set_input_delay {*}$outside -max 470 [get_ports sym_*]
set_input_delay {*}$outside -min 0 [get_ports sym_*]

# east rotator codes
set_output_delay {*}$outside -max 500 [get_ports rot_*]
set_output_delay {*}$outside -min 0 [get_ports rot_*]

# south clock enable and scan
set half_period 470.5
set_input_delay {*}$outside -max $half_period [get_ports {reg_clk_en scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_clk_en scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
# The flow's view takes scan_en 25 ps early for hold, so that hold repair leaves that margin
# at the test enables next to its port buffer. After routing, some of their clocks came 25 ps
# later at SS than the tree stage had estimated (run t23), and the shift mode times this hold.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
  set_input_delay {*}$outside -min -25 [get_ports scan_en]
}

# asynchronous resets
set_input_delay {*}$outside -max $half_period [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n reg_rst_n}]
# rst_n and reg_rst_n are asynchronous and each enters a two-stage synchronizer of its own
# domain. The wire to the first stage is bounded to half a period beyond the pin budget, so
# that a reset edge reaches its synchronizer within one cycle.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n reg_rst_n}]
# A synchronizer takes the reset at any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER CLOCK PORTS
set outside [at_mean_arrival reg_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 850 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 850 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
