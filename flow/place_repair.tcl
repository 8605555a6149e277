# SETUP REPAIR
# Global placement sizes cells only for its own estimate, so setup is repaired once the cells
# are legal, and they are legalized again after.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
