# ==============================================================================
# cts.tcl : port budgets on the built tree, then repair
# ==============================================================================

# The SDC is read again once the tree is built, so that at_mean_arrival
# gives every port budget its reference register. SDC_FILE is unset at this
# stage, hence the own variable.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement {*}$::env(TOP_LEGALIZE)
check_placement -verbose
