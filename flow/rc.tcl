source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. Every stage before routing takes instead the
# figures that the configuration gives in its CLOCK TREE section, fitted to the extracted clock
# arrivals of a routed tree.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
