# ============================================================================
# place.tcl : bcjr_engine release of the recursion room before repair
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

# Global placement has put the recursions in their room. The fence goes now
# because repair buffers join no group and would be pushed out of it, away
# from the loop they serve.
release_fences
