# ============================================================================
# floorplan.tcl : bcjr_engine scan swap and recursion room
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA in config.mk come from the synthesized netlist
# (make engine-outline):
#   synthesized cells without the register files      6,844.6 um2
#   scan swap, 2,553 x (SDFH - DFFHQN)                   186.1 um2
#   four register files, 8.36 x 33.6 um                1,123.6 um2
#   core at 54%                                       15,100.5 um2
#   width = sqrt(1.3 x core), height = width / 1.3, the die rounded to
#   2.16 um in y and 0.432 um in x with a 1.08 um margin: 143.424 x 110.160 um

source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(FLOW_COMMON)/macros.tcl

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
scan_swap scan_en

# ----------------------------------------------------------------------------
# Recursion room
# ----------------------------------------------------------------------------
# The forward, warm-up and backward recursions hold the one-cycle loop. They
# get the middle of the core to themselves during global placement, between
# the branch-metric units to the west and the forward-metric memories to the
# east.
set core   [[ord::get_db_block] getCoreArea]
set left   [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set width  [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

set room [list \
  [expr {$left   + 0.22 * $width}] [expr {$bottom + 0.08 * $height}] \
  [expr {$left   + 0.56 * $width}] [expr {$bottom + 0.92 * $height}]]
fence_cells recursions $room {u_fwd/* u_warm/* u_bwd/*}
