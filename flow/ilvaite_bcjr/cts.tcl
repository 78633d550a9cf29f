# ==============================================================================
# cts.tcl : SRAM clocks, port budgets on the built tree, then repair
# ==============================================================================

source $::env(FLOW_COMMON)/clock_tree.tcl

# SRAM clocks
attach_macro_clocks
set_clock_wire_rc

# The SDC is read again once the tree is built, so that at_mean_arrival
# gives every port budget its reference register. SDC_FILE is unset at this
# stage, hence the own variable.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

estimate_parasitics -placement
report_clock_skew
repair_design_helper
repair_timing_helper
detailed_placement {*}$::env(TOP_LEGALIZE)
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
