# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]

# scan_en holds the register clock gate open in shift, so reg_clk follows every clk edge.
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 1 [get_pins u_reg_clock_gate.u_icg/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en is held at 1, which leaves its own net and the flops behind the clock gates untimed.
set_case_analysis 1 [get_ports scan_en]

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
set half_period 2500
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max $half_period [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# functional ports
set_input_delay {*}$outside -max $half_period [get_ports {band_* sym_* reg_clk_en}]
set_input_delay {*}$outside -min 0 [get_ports {band_* sym_* reg_clk_en}]
set_output_delay {*}$outside -max $half_period [get_ports rot_*]
set_output_delay {*}$outside -min 0 [get_ports rot_*]

# asynchronous resets
set_input_delay {*}$outside -max $half_period [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n reg_rst_n}]
# rst_n and reg_rst_n are asynchronous and each enters a two-stage synchronizer of its own
# domain. The wire to the first stage is bounded to half a period beyond the pin budget, so
# that a reset edge reaches its synchronizer within one cycle.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n reg_rst_n}]
# A synchronizer takes the reset at any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER CLOCK PORTS
set outside [at_mean_arrival reg_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max $half_period $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $half_period $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
