# ==============================================================================
# global_route_post.tcl : partition clock taps trimmed on the global routes
# ==============================================================================

source $::env(FLOW_COMMON)/clock_tree.tcl

# The taps were placed and aimed on placement estimates in cts.tcl. Their
# drive strength is set again here on the router's estimates, and the guides
# are written again for the swapped taps' nets.
trim_partition_taps clk_core slow bcjr_engine $::env(ENGINE_CLOCK_MEAN)
write_guides $::env(RESULTS_DIR)/route.guide
