# ============================================================================
# cts.tcl : bcjr_engine register file clocks and repair after the tree
# ============================================================================

source $::env(FLOW_COMMON)/clock_tree.tcl

# Register file clocks
attach_macro_clocks
set_clock_wire_rc

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
