# ============================================================================
# place.tcl : bcjr_engine release of the recursion room before repair
# ============================================================================

source $::env(FLOW_COMMON)/macros.tcl

# Global placement has put the recursions in their room. The fence goes now
# because repair buffers join no group and would be pushed out of it, away
# from the loop they serve.
release_fences

# Port buffers go beside their pins. They are inserted before global
# placement, which pulls each one toward its loads: in run R11 the buffer of
# bnd_beta_in[4] sat 55 um from its pin, and the top's driver reached it
# through that wire with a 113 to 115 ps edge against the boundary inputs'
# 100 ps. Repair and legalization follow.
source $::env(FLOW_COMMON)/port_buffers.tcl
pin_port_buffers
