source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is built and timed with M5's
# figure, which is near 19, in every stage before routing.
set_wire_rc -clock -layer M5
