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
# get a room of their own during global placement, between the branch-metric
# units to the west and the forward-metric memories to the east. Its east
# edge stays at 56% of the core's width, beside the memories' pins, where
# the recursions placed themselves in every run.
#
# The room is sized from the recursions' cell area, to hold them at the fill
# that the rest of the core gets. Runs R10 and N1 used a fixed room of 34% of
# the width, of which the recursions filled only the eastern 27 um; with the
# western 20 um empty, the placer found the rest of the core too full for its
# density of 0.62 (GPL-0302, raised to 0.67 and then 0.70), had no room left
# to inflate congested cells (0.6% in N1), and N1's global routing overflowed
# in the datapath north of the memories.
#   fill of the free core = all cells / (core - register files and halos)
#   room width            = recursion cells / fill / room height
set core   [[ord::get_db_block] getCoreArea]
set left   [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set width  [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

set macro_area 0
foreach inst [macro_instances fakeregfile_128x64 *] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + \
    ([ord::dbu_to_microns [$master getWidth]] + 2 * 2.16) * \
    ([ord::dbu_to_microns [$master getHeight]] + 2 * 2.16)}]
}
set patterns   {u_fwd/* u_warm/* u_bwd/*}
set fill       [expr {[cell_area {}] / ($width * $height - $macro_area)}]
set room_east  [expr {$left + 0.56 * $width}]
set room_width [expr {[cell_area $patterns] / $fill / (0.84 * $height)}]
utl::info FLW 934 [format "recursion room %.1f um wide at a fill of %.1f%%" $room_width [expr {100 * $fill}]]
if {$room_width <= 0 || $room_width > 0.34 * $width} {
  utl::error FLW 935 [format "recursion room of %.1f um is outside (0, %.1f]" $room_width [expr {0.34 * $width}]]
}
set room [list \
  [expr {$room_east - $room_width}] [expr {$bottom + 0.08 * $height}] \
  $room_east                        [expr {$bottom + 0.92 * $height}]]
fence_cells recursions $room $patterns
