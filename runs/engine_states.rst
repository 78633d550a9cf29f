.. ===========================================================================
.. engine_states.rst : first synthesis and the choice of 8 trellis states
.. ===========================================================================

=========================================
Partition size and the number of states
=========================================

1. Run E1: 16 states
====================

The first synthesis of ``bcjr_engine`` at 16 states (hierarchical Yosys synthesis without ABC,
LVT first, empty adder map) gave 121,735 instances, 105,499 of them without buffers and ties,
and 13,399.6 um2 of standard cells. The partition's planned size is 25,000 instances, and its
locked limit allows 1.5 times 50,000 synthesized cells, so the 16-state partition fails the size
check outright. The three branch metric units (16,900 cells each) and the LLR unit (17,800)
dominate, because every branch has its own squarer.

Placed at 54% utilization on a 193.968 x 149.040 um outline, it reached a WNS of -71.5 ps and a
TNS of -14.57 ns at SS. The worst path started at the ``cfg_bm_shift`` port and ran through each
branch metric's shift stage::

    cfg_bm_shift[0] -> u_fwd_bm shifter -> gamma register      slack -71.5 ps
    u_seq/llr_from_b -> u_llr/gen_level[0].node_q             slack -59.6 ps

2. Fix
======

``STATES`` was set to 8, which the plan accepts after trial synthesis with throughput unchanged:
the schedule and the pass cycle count do not depend on the state count. With 8 states the
third forward-metric memory holds one third of each 96-bit word, as the other two do.
``cfg_bm_shift`` now enters the partition through a register, since it is static during a pass.

3. Run E2: 8 states
===================

Synthesis gave 62,376 instances and 6,844.6 um2 of cells. The outline derived for 54%
utilization at 1.3:1 is 143.424 x 110.160 um. After placement and setup repair at SS and FF
together, 56,026 cells remain, the worst setup slack at SS is +0.02 ps and the worst hold slack
at FF before the tree is -5.9 ps. SLVT is 0.2% of cells. The three add-compare-select loops
meet the period with margin (review R6)::

    ACS loop u_fwd    metric[92] -> difference prefix tree -> select -> correction   slack  +47.9 ps
    ACS loop u_warm                                                                   slack +115.9 ps
    ACS loop u_bwd                                                                    slack +105.4 ps

The forward loop's arrival is 1,064.1 ps against 1,112.0 ps required, of which 35.3 ps is the
setup uncertainty. The partition is still about 2.2 times the planned 25,000 instances; the
estimate is not met and is reported as such.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - E1 (16 states)
     - E2 (8 states)
   * - Synthesized instances
     - 121,735
     - 62,376
   * - Cell area (um2)
     - 13,399.6
     - 6,844.6
   * - Die (um)
     - 193.968 x 149.040
     - 143.424 x 110.160
   * - Placed WNS at SS (ps)
     - -71.5
     - +0.02
   * - Worst ACS loop slack (ps)
     - +38.4
     - +47.9

Not checked in either run: timing after the clock tree, routing, and the shift and BIST modes,
whose gated registers OpenSTA leaves untimed while the gate's test enable is held at 1.

4. Run E3: register files joined to the grid
============================================

The floorplan check, extended with ``check_power_grid``, failed on E2's database::

    [WARNING PSM-0039] Unconnected instance u_alpha_ram0/u_macro/VDD at location (92.740um, 55.824um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The register files had a macro grid of their own M5 straps, which no layer above M5 could join
to the core grid. The core grid's M5 straps now run over the macros, and a macro grid with
connections alone drops vias from them to the macros' M4 bars. Run E3 repeated the flow from the
power grid: both supplies are connected, 55,769 cells are placed, the worst setup slack at SS is
+5.4 ps, hold at FF before the tree -4.5 ps, and the three loops have +95.5, +93.8 and +88.4 ps.
SLVT is 2 cells. signoff's early run on this database gives SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passing.
