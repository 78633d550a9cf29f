.. ===========================================================================
.. release11.rst : run R12, the release 1.1 candidate
.. ===========================================================================

=====================================
Run R12: the release 1.1 candidate
=====================================

1. The run
==========

Run R12 is ``make signoff`` and then ``make handoff HANDOFF_RUN=R12`` in a fresh clone of
commit ``a5b3bd8`` whose ``build/`` was an empty folder, with the default settings: both
flows on 8 threads, ``TOP_LAYOUT`` = eco2, both levels signed off with ``--release``, the
partition's sign-off (4 jobs) beside the top's flow, the top's sign-off on 8 jobs and the
own checks with ``make -k -j 4``. It started at 08:54 UTC.

The commit holds the changes that release 1.1 makes to release 1.0 for flat timing: the
registered partition edge, port budgets with stated input transitions and a fastest edge
of 10 ps, the partition clock pins driven from a buffer of the top's, aimed on placement
estimates only, the partition's recursion room sized from its cells, port buffers beside
their pins, and no buffer removal in the top's setup repair. The runs that led to each are
recorded with runs R10, N1, R11 and P1 to P3.

============================================= ============= =========
Stage                                         Ended (UTC)   Minutes
============================================= ============= =========
partition synthesis                           08:57         3
partition floorplan, placement and tree       09:11         14
partition global routing                      09:17         6
partition detailed routing                    09:54         37
partition final report, ECO stage, views      10:26         32
top synthesis on the partition's views        10:28         2
partition sign-off, beside the top's flow     10:57         31
top floorplan, placement and tree             10:44         16
top global routing with repair                11:11         27
top detailed routing                          12:18         67
top final report                              12:24         6
top ECO stage, first hold round               13:23         59
second hold round on sign-off's parasitics    14:23         60
top sign-off                                  14:54         31
own checks, ``make -k -j 4``                  15:09         15
``make handoff``, until its summary failed     15:15         6
============================================= ============= =========

``make signoff`` exited with an error after 375 minutes. Beside it ran, on 4 threads and on
copies of its databases or outputs, the partition's global-route hold check (section 3),
the flat check on the top's global route and on its first hold round (section 5), and
short timing reports. No other flow ran on the machine.

2. The partition
================

The partition routed clean in 37 minutes (136, 6 and 0 violations after the last
passes). Its ECO stage left setup +11.4 ps and no hold miss in the flow's final report.
Its ``signoff run --release`` passed every check::

    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================== =============== =============== ===============
Figure                         Run P2          Run R12         Limit
============================== =============== =============== ===============
Setup at SS                    +13.0 ps        +11.4 ps        0
Hold (worst, at FF)            +10.1 ps        +9.3 ps         0
Cell area                      6,642.6 um2     6,643.4 um2
Utilization (signoff)          55.7 %          55.7 %
Power at the workload (TT)     27.5 mW         27.5 mW
IR drop, VDD                   0.254 %         0.254 %         0.8 % share
Clock slew at TT               21.1 ps         21.1 ps         60 ps
Port register offset at SS     11.9 ps         10.8 ps         58.8 ps
============================== =============== =============== ===============

3. Hold on the partition's global route
=======================================

``make checks-engine-hold-estimate`` (with the mended libraries of commit ``c827dc2``, on
a copy of R12's global route) found no hold miss in any mode, +10.0 ps at FF in each::

    CHECK engine_hold_estimate_func 0.010 0.000 PASS
    CHECK engine_hold_estimate_shift 0.010 0.000 PASS
    CHECK engine_hold_estimate_bist 0.010 0.000 PASS

Sign-off then read +9.3 ps at FF on the routed partition.

4. The top
==========

At the tree the partition clock pins were aimed at 323 ps, the top registers' mean of
540 ps less the partition's 217 ps, and came within 11 ps of it on placement estimates::

    [INFO FLW-0980] u_engine0/clk_core at 321 ps, -2 ps from the aim, edge 17.941189
    [INFO FLW-0980] u_engine1/clk_core at 335 ps, +11 ps from the aim, edge 22.329134
    [INFO FLW-0980] u_engine2/clk_core at 317 ps, -6 ps from the aim, edge 18.006739
    [INFO FLW-0980] u_engine3/clk_core at 330 ps, +7 ps from the aim, edge 23.737789

Global routing ended with 606,611 um of wire and no overflow. Repair found 984 hold
endpoints on the router's estimates (worst -106 ps at ``u_engine1/scan_in[0]``) and left
-52 ps on a scan input of ``u_fir_i``, which the ECO stage repairs on extracted
parasitics. The top routed clean in 67 minutes (13,716, 1,670, 1,266, 42, 6, 6 and 0
violations) and held up to 29.5 GB. The flow's final report on the routed top reads
setup +34.6 ps, against -12.3 ps in run R11, whose ``u_engine1`` was clocked 18 ps early
by the tap aim on the router's estimates that commit ``2df5adc`` removed.

The first ECO round found 77 hold endpoints below its 12 ps margin on the flow's parasitics,
inserted 83 buffers, moved three registers onto leaf nets and rerouted 222 nets (419, 119,
125, 1 and 0 violations). The second round, on sign-off's extraction of the first, found no
hold miss below 5 ps. It changed no net, and its detailed routing still ran (48, 48, 48, 7,
7 and 0 violations). Its final report reads setup +33.3 ps and no hold
miss.

5. Sign-off and own checks
==========================

The top's ``signoff run --release`` on the second round's layout failed on three checks::

    FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 2 pins over; worst clkbuf_partition_1/A 0.4181 ns (at most 0.32),
             clkbuf_partition_3/A 0.3328 ns (at most 0.32)
    FAIL  clocks       27 of 33 items passed
        fail port_skew/func/SS/clk_core: 0.094168 ns (at most 0.0588),
             u_fir_i/port_q[1]$_DFF_P_/CLK at 0.6233, mean 0.5292; 6 of 190 port registers over
    FAIL  record       17 of 19 items passed
        fail cell_area_um2: 5822.3, recorded as 5537.7 (within 111)
        fail wire_length_um: 5.3823e+05, recorded as 5.1719e+05 (within 1.03e+04)
    SIGNOFF FAIL ilvaite_bcjr (not signed off): 27 passed; failed: clocks, electrical, record

Its setup is +26.3 ps at SS and its hold +8.0 ps at FF. The record held release 1.0's
figures, and ``runs/signoff.csv`` now holds run R12's. The own checks gave::

    CHECK flat_clock_edge_slow 50.3 60.0 PASS (u_engine1)
    CHECK flat_clock_offset_slow 159.6 30.0 FAIL (u_engine1)
    CHECK flat_edges_slow -23.4 0.0 PASS (0 of 392 inputs over their transition)
    CHECK flat_timing_slow 0.011 0.000 FAIL
    CHECK flat_edges_fast -32.0 0.0 PASS (0 of 392 inputs over their transition)
    CHECK flat_timing_fast -0.005 0.000 FAIL      (hold, u_engine1/u_alpha_receiver/metric[95])
    CHECK partition_channels 10.824 12.0 PASS
    CHECK partition_utilization 55.0 52.0..56.0 PASS
    CHECK slvt_share_bcjr_engine 0.1 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 14.4 32.0 PASS
    CHECK slvt_share_chip 2.5 32.0 PASS
    SCAN FLUSH PASS                               (partition 4 chains, top 24 chains)
    XSTATE PASS

The flat check's clock listing at SS is given in the following table, with the mean of the
top's own registers at 529.2 ps.

=========== ============= ============= ================== ============= ============
Partition   Edge at pin   Edge at first Mean of registers  Offset        Insertion
            buffer (ps)   cell (ps)     (ps)               (ps)          inside (ps)
=========== ============= ============= ================== ============= ============
u_engine0   17.4          40.0          558.2              +29.1         202.0
u_engine1   33.3          50.3          688.8              +159.6        203.4
u_engine2   17.4          39.3          513.9              -15.3         201.9
u_engine3   29.8          48.0          590.3              +61.1         203.1
=========== ============= ============= ================== ============= ============

Flat setup at SS is +11 ps (``u_engine1/u_fwd_bm/gamma[142]``) and ``rst_core_n`` reaches the
four partitions with edges of 19.0 to 89.0 ps and setup slacks of 36.1 to 292.8 ps. The hold
miss at FF comes from ``u_engine0``'s boundary outputs into ``u_engine1``, which is clocked
150 ps late at FF. The top's sign-off times that path through the partition's views and
does not see it.

Run on the first round's layout before the run ended, the flat check gave the same clock
listing within 0.3 ps. Run on a copy of R12's global route (``make checks-flat-estimate``),
it read ``u_engine1`` +176.5 ps and ``u_engine3`` +80.7 ps, so the miss was visible before
detailed routing. That check was run at 13:55, after the first round's check had shown the
miss, and not at the top's global route.

6. Cause
========

At the tree the taps were aimed within 11 ps on placement estimates (section 4). The
routed clock path of ``u_engine1`` at SS shows where the time goes::

    clkbuf_1_1_0_clk_core/Y (BUFx12)            1340.1
    wire12263/Y (BUFx16f)                       1412.3
    clkbuf_partition_tap_1/Y (BUFx12)   52.4 fF 1441.6
    clkbuf_partition_1/A      slew 409.3  +123.4 1565.0
    clkbuf_partition_1/Y (BUFx16f)              1620.3
    u_engine1/u_clock_gate/u_icg/CLK            1631.3

Each east partition's tap stands beside the tree's trunk on the west side of the
partitions (x = 97 and 113 um) and its pin buffer beside the pin (x = 245 um). The router
took the tap nets over 280 um (136 um on M4, 46 on M5, 37 on M3, 24 on M6, 25 on M7, 12 on
M2) and 205 um, where the two ends of ``u_engine1``'s stand 151 um apart. The straight way
crosses a west partition, whose abstract obstructs M1 to M5, and 185 um of the route lies on
M2 to M4, so outside the partitions, in the channels. A wire's delay
grows with the square of its length, so the aim, which counted the 151 um at M5's
resistance, saw about a third of the routed delay (an estimate, not measured). The west
partitions' tap nets are 2 and 22 um long. Run R11's taps were aimed a second time on the
global router's estimates, which changed their drive strengths, and its partitions came
within 18.2 ps of the mean. That aim was removed (``2df5adc``) after R11, since its
estimates had been 50 ps off on ``u_engine0``.

The port skew of the top is a second instance of the same kind. The six late port
registers of ``u_fir_i`` sit behind ``clkbuf_leaf_249_clk_core_regs``, whose net from
``clkbuf_5_31__f_clk_core_regs`` repair split with the buffer ``wire12270``, and the two
stages take 96 and 113 ps, against about 35 ps at the tree's other leaves.

A long clock wire that a single buffer drives is the common cause. The next step is to
bring the east partitions' clock over the west partitions on M6 and M7, or to split each
partition tap wire with repeaters, before the aim, so that its delay no longer rests on the
route's length, to keep repair off the clock leaves or give them the same
treatment, and to judge the top with ``make checks-flat-estimate`` at global route before
detailed routing. None of this was run here.

7. Hand-off
===========

``make handoff HANDOFF_RUN=R12`` wrote the views, netlists, parasitics, SDCs and timing
reports of both levels, and then stopped in its summary table::

    summary.py: FAIL (build/checks/flat_timing_slow.txt:14: unparsed line '')

The flat report has carried the input and partition clock listings since the registered
edge, and the summary's parser had not followed. With the parser of the next commit, which
also tables the partition clocks, the summary, the maps and the pictures ran in the clone
at 15:18 (``make -o handoff-timing handoff-summary handoff-maps handoff-pictures``), on the
same build. Its tables are committed as ``r12_timing.rst`` and ``r12_power.rst``, and its
layout pictures in ``img/``. The power and drop table gives:

============ ========== === ======== ============== ===============
Level        Power (mW) Net Drop (%) Drop x1.25 (%) Limit x1.25 (%)
============ ========== === ======== ============== ===============
bcjr_engine  27.51      VDD 0.254    0.318          1.0
ilvaite_bcjr 174.77     VDD 1.433    1.791          2.0
both, added             VDD 1.687    2.108          3.0
both, added             VSS 1.259    1.573          3.0
============ ========== === ======== ============== ===============

The top's worst VDD node is at ``wire12263``, the clock buffer ahead of ``u_engine1``'s tap.

.. image:: img/r12_ilvaite_bcjr_layout.png

8. Not checked
==============

The run's own checks ran in full. The flat check's hold miss was not traced beyond its
clock. The top's sign-off was not repeated after ``runs/signoff.csv`` took run R12's
figures, so the record check's pass on them is not shown.
