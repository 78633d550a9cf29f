# ============================================================================
# floorplan.tcl : bcjr_engine scan swap and recursion room
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA in config.mk come from the first routed partition
# (run E4), whose cells filled 51.0% of a core sized for 54% from the
# synthesized netlist (make engine-outline), because placement removed
# synthesis buffers:
#   cells and taps of run E4                          6,657 um2
#   four register files, 8.36 x 33.6 um               1,123.6 um2
#   core at 54%, cells, taps and macros              14,409 um2
#   width = 1.3 x height, the die rounded down to 2.16 um in y and 0.432 um
#   in x with a 1.08 um margin: 137.592 x 105.840 um, a core of 14,042 um2
# A die one row step taller (108.0 um) would give 52.1% of the rows; this one
# gave 54.6% in run E5 (checks/utilization.tcl).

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
