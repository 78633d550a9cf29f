# ============================================================================
# cts.tcl : bcjr_engine timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
