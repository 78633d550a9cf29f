# ============================================================================
# place_repair.tcl : bcjr_engine setup repair after detailed placement
# ============================================================================

# Setup repair at both corners before the tree, so that the placed database
# that the top's early views come from is timed close to the period. Hold
# waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns
