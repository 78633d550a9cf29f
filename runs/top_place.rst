.. ===========================================================================
.. top_place.rst : first placement of the top level
.. ===========================================================================

==================================
First placement of ilvaite_bcjr
==================================

1. Divergence with fenced pass-through stages
=============================================

The first attempts fenced the two pass-through stages into exclusive regions at the west and
east edges. Global placement stopped with GPL-0307 (divergence): the top region's overflow stayed
near 0.88 for 400 iterations while the overflow in the ``u_pt_east`` fence climbed. The flow's
port buffering adds 1,026 buffers that belong to no group, and their pins lay inside the fences,
which ran the full strip between the SRAMs or partitions and the die edge, so the buffers had no
legal place beside their pins.

2. Fix
======

The fences were removed. ``pass_through.tcl`` places the 1,026 pass-through pins one bit every
0.432 um and fixes each stage flop in the row of its own pin at the west or east core edge before
the first global placement. Global placement then converged (overflow 0.099 at iteration 766).

3. Partition views
==================

The partition's timing views were written from its placed database, before its clock tree, and
carried its unbuffered clock net as a clock-tree path of 6.9 to 8.8 ns at SS. Read as they were,
the top's clk_core WNS was -6,610 ps at ``u_engine3/mbist_mode``. The top now reads copies of the
views without those two groups (``ideal_views.tcl``); views written after the partition's clock
tree will replace them.

4. Result
=========

With 28,694 cells of its own after synthesis (30,720 after placement, 4,953 scan flops), the top
places legally with every supply connected. Setup slack at SS with ideal clocks is +105.9 ps on
clk_core (the reset-gated ready and valid outputs), +921.8 ps on clk_reg and +186.7 ps on
clk_pt. Hold at FF before the tree is -1.0 ps on clk_core (42 endpoints, SRAM data inputs) and
-0.2 ps on clk_pt (510 endpoints, first pass-through stage), to be repaired after the tree.
SLVT is 21.3% of the top's cells. ``scan_en`` is bounded to one shift period (10 ns), since it
changes only with the 100 MHz shift clock.

Not checked: the clock tree, routing, the M6 crossing of the pass-through bus, and the bump map.
