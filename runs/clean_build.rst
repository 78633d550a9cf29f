.. ===========================================================================
.. clean_build.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================
Sign-off from a clean checkout
=====================================

1. Run C1: make signoff, commit 66da177
=======================================

Run C1 is ``make signoff`` as one command, in a fresh clone of commit ``66da177`` whose
``build/`` was an empty folder, with the default settings: both flows on 8 threads
(``ENGINE_CORES``, ``TOP_CORES``), ``TOP_LAYOUT`` = eco, and ``signoff run -j 4`` at each
level. It started at 11:24 UTC and ran the stages below in this order.

============================================= ============= =========
Stage                                         Ended (UTC)   Minutes
============================================= ============= =========
partition synthesis                           11:27         3
partition floorplan to routed GDS             12:18         51
partition ECO stage, views one corner a run   12:37         19
partition sign-off (``signoff run``)          13:00         23
top synthesis on the partition's views        13:02         2
top floorplan to routed GDS                   14:11         69
top ECO stage (register move, reroute), GDS   14:59         48
top sign-off (``signoff run``)                15:50               51      
own checks (``make -k checks``)               16:25               35      
============================================= ============= =========

2. Repeatability
================

The partition's synthesized, placed and clock-tree databases have the same checksums as
those of run E5 (placement ``c51f9d9d688c``, tree ``f712420efb8f``). From global routing
on, its databases' checksums differ from E5's, while the logs of global routing differ only
in their times, detailed routing gives the same wire length (308,624 um), and the ECO
variant's final netlist and its slow, typical and fast views have the same checksums as
E5's. Run E5 had placed on 6 threads; the placement came out the same on 8.

The top's placed, clock-tree, globally routed and filled databases have the same checksums
as those of run T5 (placement ``20d591365952``, global route ``74d818d9343c``, filled
``3cb951b1bc4e``), and so do the ECO variant's database (``69e7fa90a8ca``) and netlist.
Only the GDS files differ, by the date that each stream carries in its header.

3. Sign-off
===========

The partition gave::

    SIGNOFF PASS bcjr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +6.95 ps at SS and hold +10.1 ps at FF, as in run E5. Run E5's own sign-off, made with ``--record``, counted
27: the 28th is ``record``, which compares a run's figures with those recorded in
``runs/signoff.csv`` and passed here.

The top gave::

    OPEN  power        0 of 1 items passed, 1075 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 1075 s
    SIGNOFF OPEN ilvaite_bcjr (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults

with the figures recorded for the ECO variant of run T5 in ``runs/signoff.csv`` (setup
+12.6 ps at SS, hold +2.4 ps at FF, port skew 40.0 ps, clock slew 21.0 ps at TT, 42,066
placed cells, 242,384 over both levels). ``clocks`` passed, since its stale pending row had
been removed, and ``record`` passed against the recorded figures.

4. Own checks
=============

``make -k checks`` ran on the ECO variants of both levels (``TOP_LAYOUT`` = eco)::

    CHECK flat_timing_slow -0.010 0.000 FAIL
    CHECK flat_timing_fast -0.009 0.000 FAIL
    CHECK slvt_share_bcjr_engine 0.2 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 16.1 32.0 PASS
    CHECK slvt_share_chip 2.7 32.0 PASS
    CHECK partition_utilization 54.6 52.0..56.0 PASS
    CHECK partition_channels 10.824 12.0 PASS
    SCAN FLUSH PASS                       (partition, 4 chains; top, 8 chains)
    XSTATE PASS                           (func and bist)
    PASS  power / PASS  ir                (top power estimate: 174.54 mW, drop 1.294%)

Flat timing on the ECO variant: setup -10 ps at SS at the output ``pri_ready`` (-8 ps on the
routed database before the ECO stage), hold -4 ps at SS at ``u_fir_q/port_q[3]`` and -9 ps
at FF at ``u_pass_ctrl/pri_llr_q[0]``, in every mode; the cause is the port reference
described in section 7 of ``top_route.rst``. The power estimate of the ECO variant equals that
of the routed database: 174.5 mW, and a worst drop of 1.29% (VSS) against 1.6%.

5. Result
=========

``make signoff`` rebuilds both levels from committed files alone, and its databases repeat
those of runs E5 and T5. It took 300 minutes (1,317 CPU minutes), and exited with a failure for the open items listed in
``signoff/pending``: the top's power and ir (signoff stopped on a locked register-file
entry, which the limits have since dropped; power and ir then passed on this layout, see
``top_signoff.rst``) and the flat timing check.

6. Run C2: make signoff, commit 00956a9
=======================================

Run C2 is ``make signoff`` in a fresh clone of commit ``00956a9`` with an empty ``build/``
folder and the default settings, started at 19:21 UTC. Its RTL differs from that of runs
E5 and T6 by the assertion flag (``top_signoff.rst``, section 4), so its netlists and
databases are expected to differ from theirs, and its figures are its own. The clone was
brought to commit ``f274c80`` before the top's sign-off, a change of the sign-off
configuration and documents only, which the flows do not read.

The partition reached its views at 20:22 (61 minutes) and its sign-off ended at 20:41::

    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its synthesized database has the same checksum as a synthesis of the same RTL made beside
the flows of run T6 (``cd580326f0a9``). Its figures against those of run E5 are given in the
following table.

========================== ================ ================
Figure                     Run E5           Run C2
========================== ================ ================
cells after synthesis      62,284           62,270
setup slack, SS            +7.0 ps          +12.7 ps
hold slack, FF             +10.1 ps         +7.0 ps
wire length                308,557 um       313,000 um
power at the workload      27.6 mW          27.6 mW
========================== ================ ================

The top, synthesized on run C2's partition, routed with the flow's setup slack at +2.8 ps
(+7.5 ps in run T6) and 517,039 um of wire, and its ECO stage ended at 22:28. Its sign-off
failed ``slack``, on hold at FF in every mode::

    FAIL  slack        51 of 54 items passed, 564 s
            fail hold/func/FF: -0.002386 ns (at least 0), u_pass_ctrl/lane_q[4]$_DFFE_PP_/QN
                 to u_pass_ctrl/lane_q[1]$_DFFE_PP_/SI; 3 of 11714 endpoints miss, by 0.003907 ns in all

The three endpoints are scan inputs driven straight from a neighbour's output, with the
capturing flop on another branch of the tree, 46 ps later. Hold repair at global routing
left them inside its 15 ps margin, and detailed routing took the rest. The top's ECO stage
moves registers onto leaf nets only (``TOP_ECO_REPAIR`` = 0, since repairs there left pins
without access in runs T3 and T5), so nothing repaired them. So ``make signoff`` from a clean
checkout of the final RTL does not yet close the top. The signed layouts are those of runs
E5 and T6. A fix would be a hold-repair round in the top's ECO stage with the reroute of
section 7 of ``top_route.rst``. It was not tried, for lack of time in this session.

The top's sign-off ended::

    SIGNOFF FAIL ilvaite_bcjr (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

with setup +2.1 ps at SS, hold -2.4 ps at FF and 174.3 mW. Every other check passed, DRC,
LVS, gatesim, crossings, power and IR drop among them. The own checks of run C2 were
stopped at the end of the session, after the flat check, which this record first left out.
It failed at both corners::

    func   slow  setup  boundary    -0.073  u_engine3/u_bm_table/y_table[141]$_DFF_P_/D
    func   fast  hold   all         -0.002  u_pass_ctrl/lane_q[1]$_DFFE_PP_/SI
    CHECK flat_timing_slow -0.073 0.000 FAIL
    CHECK flat_timing_fast -0.002 0.000 FAIL

The cause of the setup miss, slow edges at the partitions' inputs, and the change of the
top's ECO stage for both misses are described in ``release.rst``.
