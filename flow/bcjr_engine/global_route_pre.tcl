# ==============================================================================
# global_route_pre.tcl : bcjr_engine routing capacity for global routing
# ==============================================================================

# The platform reserves 25% of every layer. With the edge registers and the
# hold padding of the port budgets, run N1 ended global routing with three
# gcells one track over on M2 and M4 (GRT-0116) at 39% total usage, and the
# router asked for 20%. Set here, the placer keeps reading the platform's
# figure, as it did in every earlier run.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
