# ==========================================================================
# place_repair.tcl: setup repair after detailed placement
# ==========================================================================

# Clocks are still ideal, so only setup is repaired here, at every loaded
# corner. Hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing_helper -setup

# Repair moves and adds cells, so legalize again.
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
