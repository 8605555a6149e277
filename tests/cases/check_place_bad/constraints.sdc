# CLOCKS
create_clock -name clk -period 941 [get_ports clk]

# PORTS
# The band inputs are left without a delay, and the symbol budget names a port that the
# design does not have.
set_input_delay -clock clk -max 470 [get_ports sym_data*]
