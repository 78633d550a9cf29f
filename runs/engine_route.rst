.. ===========================================================================
.. engine_route.rst : first routed partition and its sign-off run
.. ===========================================================================

==================================
First routed partition (run E4)
==================================

1. Run
======

Run E4 took the placed partition of run E3 (commit 4467316) through the clock tree, global and
detailed routing, fill and GDS on 8 threads, then through the ECO stage of commit 4230863.
The tree was built to the plan in the specification, section 7.4, with the register files'
clock pins joined to the nearest leaf net. After repair at the tree and at global route the
flow's own timing met setup (+6 ps) and hold at SS and FF, global routing had no overflow
(M2 51%, M3 45%, M4 31%, M5 11% used), and detailed routing ended with no violation after
31 minutes. The flow's final report read a setup slack of -12.8 ps.

2. Sign-off run
===============

``signoff run signoff/bcjr_engine.toml`` on the routed database (before the ECO) passed 23
checks, among them bench, gatesim on both netlists, coverage, mutants, equivalence, routing,
DRC, LVS, grid, power and IR, and failed five::

    FAIL  structure    fail unread_input: 9 unread inputs not listed under [[allow]] ...
    FAIL  electrical   fail slew/func/SS: 77 pins over; worst u_unit_b_bm/_06977_/C 0.356 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.012777 ns (at least 0),
                       u_unit_a_bm/gamma[55]$_DFF_P_/QN to u_warm/metric[46]$_DFFE_PP_/D
    FAIL  clocks       fail slew/func/TT: 89.777 ps (at most 60),
                       u_unit_b_bm/gen_branch[14].distance_q[7]$_SDFF_PP1_/CLK; 31 of 2547 pins over
    FAIL  record       (no runs/signoff.csv yet)

3. Causes and fixes
===================

The unread inputs are tap h4 of the ISI response, which the 8-state trellis does not use,
and ``scan_mode``, which the partition needs only at its ports. Both are listed under
``[[allow]]`` with that reason.

The setup miss starts at a scan flop's QN, an x1 output driving 18.5 fF with a 242 ps slew.
The ECO stage (``flow/common/eco.tcl``) read the routed database with its extracted
parasitics at both corners, resized 11 cells and added 51 hold buffers, and rerouted 124
nets. The flow's final report then read +9.35 ps of setup and +6.52 ps of hold.

The slew misses are nets repaired at the limit at global route that detailed routing pushed
over it. Repair now aims 20% inside the limits (``SLEW_MARGIN``, ``CAP_MARGIN``) and the ECO
stage repairs slew and load first.

The clock slew misses are the four leaf nets that also carried register-file clock pins,
each of which loads 25 fF, so that a leaf buffer drove 56 fF. Each register-file clock pin
now gets a BUFx8 of its own beside it, driven from the parent of the nearest leaf net, so it
stays at the registers' level of the tree and the leaf nets keep their registers' load.

4. Figures
==========

The figures of the sign-off run are given in the following table.

=========================== ============================
Figure                      Run E4 (before the ECO)
=========================== ============================
setup slack, SS             -12.8 ps (3 endpoints)
hold slack, FF              +4.1 ps
clock latency, SS           238 ps (mean), skew 56 ps
clock slew, TT              89.8 ps (limit 60)
cells (logic)               53,928
cell area                   6,604.9 um2
utilization                 51.0 % (cells, taps and macros over the core)
wire length                 346,377 um
power (workload)            27.8 mW, of which macros 17.4 mW
static IR drop              0.394 % (limit 0.8 %)
=========================== ============================

Utilization at 51.0 % (49.7 % of the rows by ``checks/utilization.tcl``) lies below the
54 % target because placement and repair removed more synthesis buffers than the outline
derivation assumed. Run E5 re-derives the outline from this run's cell area.

5. Run E5: outline from the routed cell area
============================================

Run E5 (commit d027949, with the register-file clock buffers of commit e12fe65 and the 20%
slew margin) repeated the partition flow on a 137.592 x 105.84 um die. Placement reached 54%
and met setup before the tree. Global routing had no overflow (M2 51%, M3 43%, M4 31%, M5
10% used) and detailed routing ended clean after 32 minutes; the flow's final report read
+1.7 ps of setup. The ECO stage repaired 15 slew misses, 2 setup endpoints and 19 hold
endpoints and rerouted 74 nets. ``signoff run signoff/bcjr_engine.toml`` on the result passed
every check except ``record``, which needs ``runs/signoff.csv``; the run with ``--record``
followed. The figures of both runs are given in the following table.

=========================== ============================ ============================
Figure                      Run E4 (before the ECO)      Run E5 (after the ECO)
=========================== ============================ ============================
die                         143.424 x 110.160 um         137.592 x 105.840 um
setup slack, SS             -12.8 ps (3 endpoints)       +7.0 ps
hold slack, FF              +4.1 ps                      +10.1 ps
clock latency, SS           238 ps, skew 56 ps           242 ps, skew 24 ps
clock slew, TT              89.8 ps (limit 60)           19.3 ps
slew misses, SS             77 pins                      none
cells (logic)               53,928                       53,928
cell area                   6,604.9 um2                  6,598.3 um2
utilization, signoff        51.0 %                       55.4 %
utilization, rows           49.7 %                       54.6 %
wire length                 346,377 um                   308,557 um
power (workload)            27.8 mW                      27.6 mW
static IR drop              0.394 %                      0.327 % (limit 0.8 %)
=========================== ============================ ============================

The power map of run E5 (``doc/img/bcjr_engine_power.png``) shows the recursion room in the
middle of the core as the coolest part of the partition, about 0.3 W/mm2 against about
1 W/mm2 in the branch-metric and LLR units. At 8 states the three recursions hold about
2,300 cells, spread thin over a room of about 28% of the core. The
one-cycle loops still meet timing with margin, so the room was left as it is.
