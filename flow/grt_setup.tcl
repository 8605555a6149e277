# SETUP REPAIR ONLY
# With both corners loaded, OpenSTA gives reg_clk the slow corner's latency up to its gate at
# the fast corner too, so hold repair in this session would pad register-file paths that are
# met. Repair here is limited to setup, and hold is repaired on the routed database by the ECO
# stage, one corner at a time.
if {[info procs ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  ::stock_repair_timing_helper -setup {*}$args
}
