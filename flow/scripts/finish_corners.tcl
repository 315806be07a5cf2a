# ==========================================================================
# finish_corners.tcl: final slack with parasitics at each corner
# ==========================================================================

# Runs as POST_FINAL_REPORT_TCL. The final report reads the SPEF once for
# both corners, which leaves hold at the fast corner a few ps off. Each
# corner reads it again here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
