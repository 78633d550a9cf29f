.. ===========================================================================
.. edge.rst : runs R10 and N1, registered partition edge and clock pins
.. ===========================================================================

=====================================================================
Runs R10 and N1: the registered partition edge and its clock pins
=====================================================================

1. Starting point
=================

Release 1.0 misses flat timing at SS by 74 ps (run R1, ``release.rst``) because the
partitions' ``cfg_`` and ``mbist_mode`` inputs run from the pin into deep logic, the top's
long wires bring edges up to 807 ps to the partitions' inputs, and two partitions' clock
pins are reached over about 150 um of leaf wire. The change of commits ``00bdf0f`` to
``327ea50`` registers every ``cfg_`` bit and ``mbist_mode`` at the partition's edge, gives
the partition's ports budgets by group with stated input transitions (specification,
section 6.1), drives each partition's clock pin from a buffer of its own (section 7.4), and
extends the flat timing check with a bar on every input's edge and on each partition's clock
edge and offset. Run R10 rebuilds release 1.0 to show the extended check failing on it, and
run N1 is the first implementation of the change. Both ran on 8 threads.

2. Run R10: release 1.0 under the extended check
================================================

Run R10 is ``make engine-abstract`` and ``make top-final`` in a fresh clone of ``5482ab1``
with an empty ``build/``. The partition reached its views, and ``signoff run --only
parasitics`` extracted it. The top reached global routing. Its detailed routing was killed
by the kernel for memory after 52 minutes at 28.9 GB, while run N1's partition route held
about 16 GB beside it::

    Out of memory: Killed process 6174 (openroad.bin) total-vm:28568552kB

The extended check therefore ran on the top's global route with the router's parasitic
estimates (``make checks-flat-estimate``), beside the partition's sign-off extraction. On
that database it reads setup -70 ps at SS, against -74 ps on sign-off's extraction of run
R1's routed top, so the estimate is close enough to judge a run by. The clock listing at
SS, in ps, is given below.

============ ============= ================= =========================== ============
Partition    Edge at pin   Edge at clock     Offset of mean register     Verdict
             driver        gate inside       from the top's mean
============ ============= ================= =========================== ============
u_engine0    30.1          48.0              +50.8                       OFFSET
u_engine1    29.8          282.9             +41.8                       EDGE, OFFSET
u_engine2    35.2          61.2              -22.4                       EDGE
u_engine3    21.7          158.7             -59.1                       EDGE, OFFSET
============ ============= ================= =========================== ============

The 283 ps edge of ``u_engine1`` (230 ps on sign-off's extraction, run F1) comes from the
wire between the top's last buffer, whose own edge is 30 ps, and the partition. 146 of
392 partition inputs are over their group's transition at SS, the worst
``u_engine1/smp_data[1]`` at 722 ps against 150 ps, and 73 at FF. ``rst_core_n`` reaches
the four partitions with 102, 143, 123 and 168 ps at SS, with at least 87 ps of setup
slack. The check fails at both corners, as it should::

    CHECK flat_clock_edge_slow 282.9 60.0 FAIL (u_engine1)
    CHECK flat_clock_offset_slow 59.1 30.0 FAIL (u_engine3)
    CHECK flat_edges_slow 572.5 0.0 FAIL (146 of 392 inputs over their transition, worst u_engine1/smp_data[1])
    CHECK flat_timing_slow -0.070 0.000 FAIL

3. Run N1: the partition
========================

Run N1 is ``make engine-abstract`` on the RTL and constraints of ``9e3b0f4``. The
registered edge and the port budgets gave the partition 2,589 flip-flops after synthesis.
Placement met setup by 23.6 ps. The -30 ps minimum input delays asked for hold padding:
after the tree, repair found 294 hold endpoints and inserted 383 buffers (192 and 211 in
run R10 on the release RTL), and met setup and hold.

Global routing ended with three gcells one track over at 38.6 % usage, with the
platform's 25 % reserve on every layer::

    Total          1517022        586159           38.64%             2 /  0 /  3
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
    [ERROR GRT-0116] Global routing finished with congestion.

The gcells lay in the branch metrics' datapath at (82, 94) to (88, 99) um, not at the
pins. A 20 % reserve, set in ``PRE_GLOBAL_ROUTE_TCL`` so that placement keeps the
platform's figure, routed with no overflow (M2 53.5 %, M3 44.9 %, M4 32.6 %, M5 11.5 %),
setup -0.2 ps and hold +6.5 ps in the flow's own timing, and 59,393 instances.

Detailed routing did not converge. It was down to two violations by its 21st iteration,
both M4 shorts to VSS, and still had them after the 43rd, whose stubborn-tile passes took
up to 25 minutes each::

    violation type: Short
      srcs: net:unit_a_first_step\[53\] net:VSS
      bbox = (82.3280, 82.6080) - (82.4320, 82.6320) on Layer M4
    violation type: Short
      srcs: net:llr_beta\[12\] net:VSS
      bbox = (82.3280, 83.1480) - (82.4320, 83.1600) on Layer M4

It was stopped after 2 h 36 min. The partition has no routed database from this session,
so it has neither a sign-off nor its final views. Both shorts sit on the power grid's via
stack under the M5 strap at x = 82.38 um, at the row edges y = 82.62 and 83.16 um, where
the stack lands on M4. No register file is near (the nearest, ``u_alpha_ram0``, spans
y = 36.7 to 70.3 um). Why the router cannot leave those two landings is not yet known, and
whether the 20 % reserve, which lets global routing put more wires through each gcell,
plays a part was not tried.

4. Run N1: the top on the partition's global-route views
========================================================

So that the top could be judged while the partition routed, the partition's views were
written from its global route (``ABSTRACT_SOURCE`` = 5_1_grt, one corner a session) with
the view limits applied, and the top ran from synthesis to global routing on them in a
folder of its own. Its flat check ran on the router's estimates at both levels.

The first pass aimed each partition pin at the top's mean less the view's latest
register path (283 ps), before the port-register balancing. Every pin buffer gave a sharp
edge at the pin (38 to 44 ps), but the check read the partitions 23 to 48 ps early, since
the mean register sits about 246 ps behind the pin and the balancing moved the top's mean
by 11 ps afterwards, and 61 to 66 ps at the partitions' clock gates, against 60 ps.
Every partition input from the top met its transition; the only 18 over it were boundary
inputs at 61 to 70 ps against their 60 ps budget, which had left out the receiver's own
wire. No hold miss before repair lay at a partition input, where run R2 had found most of
its 836.

The second pass (commits ``327ea50`` and ``a617ee4``) aims each pin at the midpoint of the
view's earliest and latest register paths (259 ps), after the port-register balancing,
with a ``BUFx16f`` at the pin, and budgets the boundary inputs at 100 ps. The top ran again
from synthesis. On placement estimates the tree put the four pins within 6 ps of the aim,
with 18 to 23 ps edges::

    [INFO FLW-0975] bcjr_engine clock pins aimed at 355 ps: top registers' mean 614 ps, view insertion 259 ps
    [INFO FLW-0981] u_engine0/clk_core -20 ps from the aim, tap moved to delaybuf_2_clk_core
    [INFO FLW-0980] u_engine0/clk_core at 357 ps, +2 ps from the aim, edge 18.515715
    [INFO FLW-0980] u_engine1/clk_core at 349 ps, -6 ps from the aim, edge 22.864988

Global routing had no overflow (M2 36 %, M3 22 %, M4 24 %), setup +4.7 ps and hold +15 ps
in the flow's own timing, 122 hold buffers (341 endpoints) and 50,595 instances. The flat
check on both levels' estimates reads at SS:

============ ============= ================= =========================== ============
Partition    Edge at pin   Edge at clock     Offset of mean register     Verdict
             driver        gate inside       from the top's mean
============ ============= ================= =========================== ============
u_engine0    20.8          51.2              -19.1                       ok
u_engine1    23.8          53.3              -40.7                       OFFSET
u_engine2    20.8          51.5              -26.6                       ok
u_engine3    23.8          53.6              -38.6                       OFFSET
============ ============= ================= =========================== ============

::

    CHECK flat_clock_edge_slow 53.6 60.0 PASS (u_engine3)
    CHECK flat_clock_offset_slow 40.7 30.0 FAIL (u_engine1)
    CHECK flat_edges_slow -17.1 0.0 PASS (0 of 392 inputs over their transition, worst u_engine1/bnd_alpha_in[6])
    CHECK flat_timing_slow 0.008 0.000 FAIL

Setup is +8 ps at SS into ``u_pass_ctrl`` and +22 ps across a partition's edge (at
``u_engine1``'s clock gate), hold +22 ps, and every partition input, ``cfg_`` and
``mbist_mode`` included, is within its transition. ``rst_core_n`` reaches the partitions
with 67, 21, 42 and 120 ps, at least 22 ps of setup slack. The check fails only on the
offsets of ``u_engine1`` and ``u_engine3``, which are clocked about 40 ps before the top's
registers. Two figures account for most of it: the top's mean moved from 614 ps on the
tree's placement estimates to 631 ps on the router's, and the mean register inside a
partition lies about 240 ps behind its pin, against the 259 ps midpoint of the view. The
next pass should take the aim from the partition's own mean register arrival, which the
views do not carry, and judge it on the router's estimates.

A third pass (commit ``8ea6264``) takes the aim from the partition's own mean register
arrival, 249 ps on run N1's global route, and ran the top's tree step and global routing
again on the same placement. The tree put the pins 3 to 10 ps before the aim on placement
estimates, and the check on the router's estimates reads at SS:

============ ============= ================= =========================== ============
Partition    Edge at pin   Edge at clock     Offset of mean register     Verdict
             driver        gate inside       from the top's mean
============ ============= ================= =========================== ============
u_engine0    20.8          53.3              -17.1                       ok
u_engine1    24.2          53.5              -32.9                       OFFSET
u_engine2    21.1          51.6              -12.9                       ok
u_engine3    24.2          53.8              -27.4                       ok
============ ============= ================= =========================== ============

::

    CHECK flat_clock_edge_slow 53.8 60.0 PASS (u_engine3)
    CHECK flat_clock_offset_slow 32.9 30.0 FAIL (u_engine1)
    CHECK flat_edges_slow 649.7 0.0 FAIL (2 of 392 inputs over their transition, worst u_engine1/rst_core_n)
    CHECK flat_timing_slow -0.063 0.000 FAIL

The offsets came 8 to 14 ps closer, and ``u_engine1`` still misses by 2.9 ps. The two
partitions with the longest taps, ``u_engine1`` and ``u_engine3``, stay about 15 ps earlier
than their estimate at the tree step, so the router's estimate of a tap's long wire is
faster than the placement estimate that chose its level. In this pass the top's repair
also left ``rst_core_n`` of ``u_engine1``, ``u_engine2`` and ``u_engine3`` on one net from a
``BUFx5`` placed at synthesis, which reaches ``u_engine1`` and ``u_engine3`` with 800 and
756 ps edges and misses setup by 63 ps at ``u_engine1``'s clock gate. In the second pass,
on the same placement, that net had been split by long-wire buffers. Why the repair did not
split it this time has not been traced; the inputs' view limits were the same. These two
are the open items of this change at global route.

5. Runs P1 and P1b: the recursion room sized to its cells
=========================================================

Run N1's placement shows why its global routing was crowded. The recursion room, fixed at
34 % of the core's width (x = 30.9 to 76.9 um), held the recursions at 39.5 % of its area,
all in its eastern 27 um; its western 20 um stayed empty (0 to 12 % in a 10 um map of cell
area). The rest of the core was 66 % full at global placement, the placer could not keep its
density of 0.62 (``GPL-0302``, raised to 0.67 and then 0.70), and its routability passes had
no room to inflate cells (0.6 %). Commit ``4fb5b6b`` sizes the room from the recursions'
cell area at the fill of the free core, with its east edge where it was.

Run P1 is ``make engine-grt`` on the RTL and constraints of N1 with that room, in a clone of
``ca7184e`` with the room change, on 8 threads. The room came out 32.9 um wide at 55.1 %::

    [INFO FLW-0934] recursion room 32.9 um wide at a fill of 55.1%
    [INFO FLW-0932] fence recursions: 13521 cells, 1578 um2 of cells in 2862 um2 (55%)

The rest of the core started at 58.0 %, the placer kept 0.62, and its routing congestion
estimate fell from 1.30 to between 1.22 and 1.28. After the tree, repair found 246 hold
endpoints and inserted 346 buffers (294 and 383 in N1). Global routing at the 20 % reserve of
``global_route_pre.tcl`` ended with no overflow and less wire than N1 (394,430 um against
423,107 um)::

    M2              377843        196307           51.95%             0 /  0 /  0
    M3              473385        207349           43.80%             0 /  0 /  0
    M4              360524         97881           27.15%             0 /  0 /  0
    M5              343454         24410            7.11%             0 /  0 /  0

with setup -1.6 ps, hold +10.0 ps and 58,942 instances in the flow's own report. Run P1b
routed the same tree database globally at the platform's 25 % reserve, which had overflowed in
N1: it ended with no overflow too (M2 53.4 %, M3 44.8 %, M4 28.9 %, M5 8.0 %, 396,329 um).
P1's detailed routing was stopped after its first iteration, once the release candidate run
R11 (section 7), which builds the same partition from the same files, had reached the same
stage; P1b's detailed routing ran on 4 threads beside it as a fall-back.

6. Run T1: the top's global routing again, with two fixes
==========================================================

Run T1 repeats the global-routing step of N1's third top pass on its tree database and on
the same partition views from N1's global route, with two changes of commit ``ca7184e``.
Setup repair may no longer remove buffers (``SKIP_BUFFER_REMOVAL`` = 1): the repair met the
-71 ps at ``u_engine1/rst_core_n`` by two threshold-voltage swaps and two buffers, where in
N1 it had removed five buffers. After routing, each partition's clock tap takes again the
drive strength that brings its pin closest to the aim on the router's estimates
(``trim_partition_taps``)::

    [INFO FLW-0987] bcjr_engine clock pins aimed at 384 ps on global routes
    [INFO FLW-0990] u_engine1/clk_core -28.2 ps from the aim with tap BUFx8_ASAP7_75t_L, -5.5 ps with BUFx4_ASAP7_75t_L
    [INFO FLW-0990] u_engine0/clk_core -12.2 ps from the aim with tap BUFx12_ASAP7_75t_L, -7.7 ps with BUFx4_ASAP7_75t_L
    [INFO FLW-0990] u_engine2/clk_core -7.4 ps from the aim with tap BUFx4_ASAP7_75t_L, -7.4 ps with BUFx4_ASAP7_75t_L
    [INFO FLW-0990] u_engine3/clk_core -22.7 ps from the aim with tap BUFx8_ASAP7_75t_L, -0.1 ps with BUFx4_ASAP7_75t_L

The flat check on the router's estimates at both levels (``make checks-flat-estimate``, the
partition's side from N1's global route) passes at SS:

============ ============= ================= =========================== ============
Partition    Edge at pin   Edge at clock     Offset of mean register     Verdict
             driver        gate inside       from the top's mean
============ ============= ================= =========================== ============
u_engine0    20.7          53.3              -12.5                       ok
u_engine1    25.5          54.3              -9.9                        ok
u_engine2    21.1          51.6              -12.9                       ok
u_engine3    25.6          54.6              -4.5                        ok
============ ============= ================= =========================== ============

::

    CHECK flat_clock_edge_slow 54.6 60.0 PASS (u_engine3)
    CHECK flat_clock_offset_slow 12.9 30.0 PASS (u_engine2)
    CHECK flat_edges_slow -17.1 0.0 PASS (0 of 392 inputs over their transition, worst u_engine1/bnd_alpha_in[6])
    CHECK flat_timing_slow 0.006 0.000 PASS

``rst_core_n`` reaches the partitions with 68, 19, 39 and 52 ps edges. At FF every edge and
offset is within its bar, and hold misses by 11.1 ps into ``u_pass_ctrl/lane_q[14]`` from
``u_engine2/u_llr/ext_q[0][8]``, before any ECO round::

    CHECK flat_timing_fast -0.011 0.000 FAIL

The top's own timing reads +16.6 ps on that path, because the view gives the partition's
part 214.8 ps where the flat check finds 188.5 ps. These views were written from the
partition's global route, for which the flow's abstract step estimates parasitics from
placement, with the platform's clock wire resistance, so their clock-tree paths are long.
The final views are written from the routed database with its extracted parasitics. A view
written with a 15 ps clock edge in place of the stated 60 ps moved that arc by 1.5 ps only
(variant vt15 of N1's partition), so the clock port's stated edge does not account for it.

7. Run R11: release candidate
=============================

Run R11 is ``make signoff`` in a fresh clone of ``2d4879c`` with an empty ``build/``, on 8
threads, started at 02:46 UTC, as a candidate for release 1.1. It builds the partition of
runs P1 and the top with the fixes of run T1.

============================================= ============= =========
Partition stage                               Ended (UTC)   Minutes
============================================= ============= =========
synthesis                                     02:50         4
floorplan, placement and tree                 03:13         23
global routing                                03:20         7
detailed routing                              04:04         43
final report, ECO stage, views                04:31         27
sign-off, beside the top's flow               04:58         27
============================================= ============= =========

Detailed routing converged where N1's had not: 18,847 violations after the first
pass, then 2,832, 2,001, 94, 4, 4 and 0, in 40 minutes on 8 threads (release 1.0's
partition: 18,720, 2,555, 1,952, 52, then 15 to 0). P1b, at the 25 % reserve on 4 threads,
was down to 5 violations after seven passes when it was stopped. The ECO stage found
setup -22.2 ps on the extracted parasitics, met it by six threshold-voltage swaps, added
ten slew buffers and twelve hold buffers, and rerouted 57 nets clean. The flow's final
report reads setup +9.8 ps and no hold miss; the partition's mean register clock arrival at
SS is 220.4 ps from its pin.

The partition's sign-off fails on hold alone::

    FAIL  slack        48 of 54 items passed, 645 s
            fail hold/func/TT: -0.005991 ns (at least 0), scan_in[2] to u_unit_b_bm/gen_branch[8].distance_q[3]$_SDFF_PP1_/SI; 1 of 5486 endpoints miss, by 0.005991 ns in all
            fail hold/func/FF: -0.011685 ns (at least 0), cfg_isi[8] to isi_q[8]$_SDFF_PN0_/D; 72 of 5486 endpoints miss, by 0.4349 ns in all
    SIGNOFF FAIL bcjr_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +9.8 ps, 6,635.5 um2 of cells, 309,210 um of wire and 27.5 mW. The misses
are all at inputs. The flow repaired hold against the stated transitions alone (150 ps for
``cfg_`` and ``scan_``), which slow each input's first cell, while sign-off drives every
input through a ``BUFx4`` (a 9.6 to 10.1 ps edge at TT). The pin-to-register paths that
the -30 ps budget asks the partition to pad were therefore padded for a slow edge only.
Commit ``6519b9e`` gives every input a fastest edge of 10 ps beside its stated slowest
edge, so that the flow's hold repair and the views see the sharp edge as well. R11 cannot
be the release, and its top goes on to show how the top closes on these views.

The top's flow ran on these views. Its tree put the four partition pins within 8 ps of
the aim on placement estimates. At global routing, repair found 877 hold endpoints (302
in T1, whose early views gave the partitions' clock-tree paths too long) and inserted 328
hold buffers, with no overflow. The tap trim of ``ca7184e`` then found the pins 19 to 64
ps off the aim on the router's estimates and could not bring ``u_engine0`` back by
strength alone::

    [INFO FLW-0990] u_engine2/clk_core +25.2 ps from the aim with tap BUFx12_ASAP7_75t_L, +18.0 ps with BUFx16f_ASAP7_75t_L
    [INFO FLW-0990] u_engine0/clk_core +64.0 ps from the aim with tap BUFx12_ASAP7_75t_L, +56.6 ps with BUFx6f_ASAP7_75t_L
    [INFO FLW-0990] u_engine1/clk_core +19.4 ps from the aim with tap BUFx4_ASAP7_75t_L, -3.6 ps with BUFx8_ASAP7_75t_L
    [INFO FLW-0990] u_engine3/clk_core -19.2 ps from the aim with tap BUFx4_ASAP7_75t_L, -19.2 ps with BUFx4_ASAP7_75t_L

The clock path to ``u_engine0`` shows why. The tree reaches that pin through a repair
buffer (``wire12361``, at x = 183 um) driving about 150 um of wire to another
(``wire12360``) beside the pin, where the tap was placed. That stage took 63 ps on
placement estimates and 111 ps on the router's. Every other stage of the tree also came
10 to 13 ps slower on the router's estimates, and the top's mean moved from 541.5 to
580.6 ps. Run R11's top went on to detailed routing with ``u_engine0`` clocked about 57 ps
late on the router's estimates.

The top's detailed routing converged in 68 minutes (14,718, 2,156, 1,616, 40, 8, 8 and 0
violations) and held up to 28.5 GB. The flow's final report on the routed top reads setup
-12.3 ps on one endpoint and 85 hold misses (worst -47 ps at FF), with 53,774 instances.
The setup miss is ``rst_core_n`` from ``u_rst_core`` to ``u_engine1``'s pin, whose view
stands for the partition's clock gate: 330 ps of the top's wire from the synchronizer at
x = 97 um to the east partition, against a clock pin driven through a ``BUFx8`` tap and
its long wire (73 ps in the pin buffer). The first ECO round found 144 hold endpoints
below its 12 ps margin and inserted 76 buffers; its reroute, beside run P2's partition
route, brought the machine within 2 GB of its memory, and it was stopped, as was R11's
``make signoff`` after it. R11 therefore has no signed top, and the ECO round repairs hold
only, so the setup miss would have stayed. Sign-off's extraction of the routed top (variant
base) was then made by ``signoff run --only parasitics`` for the routed flat check.

8. Run T2: the tap trim with level moves
========================================

Commit ``7bc33f5`` lets the trim move a late pin's tap up the tree before it chooses the
strength. Run T2 repeats R11's global-routing step on its tree database and views, on 4
threads::

    [INFO FLW-0992] u_engine2/clk_core +25.2 ps from the aim beside clkbuf_1_0_0_clk_core, -42.8 ps beside delaybuf_13_clk_core
    [INFO FLW-0990] u_engine2/clk_core +25.2 ps from the aim with tap BUFx12_ASAP7_75t_L, -0.1 ps with BUFx8_ASAP7_75t_L beside clkbuf_1_0_0_clk_core
    [INFO FLW-0992] u_engine0/clk_core +64.0 ps from the aim beside wire12360, -41.5 ps beside wire12361
    [INFO FLW-0990] u_engine0/clk_core +64.0 ps from the aim with tap BUFx12_ASAP7_75t_L, -15.7 ps with BUFx4_ASAP7_75t_L beside wire12361
    [INFO FLW-0992] u_engine1/clk_core +17.9 ps from the aim beside wire12361, -31.5 ps beside clkbuf_1_1_0_clk_core
    [INFO FLW-0990] u_engine1/clk_core +17.9 ps from the aim with tap BUFx4_ASAP7_75t_L, +17.9 ps with BUFx4_ASAP7_75t_L beside wire12361
    [INFO FLW-0990] u_engine3/clk_core -19.4 ps from the aim with tap BUFx4_ASAP7_75t_L, -19.4 ps with BUFx4_ASAP7_75t_L beside delaybuf_4_clk_core

``u_engine2``'s tap went back to its level, and its route came out 25 ps different after
the move and return, so the router's estimate of these long clock nets moves by tens of
ps with their route. The flat check on the router's estimates (the partition's side from
R11's sign-off extraction) reads at SS:

============ ============= ================= =========================== ============
Partition    Edge at pin   Edge at clock     Offset of mean register     Verdict
             driver        gate inside       from the top's mean
============ ============= ================= =========================== ============
u_engine0    24.1          51.0              -10.1                       ok
u_engine1    23.3          50.7              -19.7                       ok
u_engine2    21.1          49.3              +3.8                        ok
u_engine3    21.5          49.9              -15.3                       ok
============ ============= ================= =========================== ============

::

    CHECK flat_clock_edge_slow 51.0 60.0 PASS (u_engine0)
    CHECK flat_clock_offset_slow 19.7 30.0 PASS (u_engine1)
    CHECK flat_edges_slow 17.4 0.0 FAIL (2 of 392 inputs over their transition, worst u_engine2/bnd_beta_in[4])
    CHECK flat_timing_slow -0.036 0.000 FAIL

Two misses remain. ``rst_core_n`` reaches ``u_engine1``'s clock gate 36 ps late at SS (an
87.6 ps edge), since the trim runs after the flow's repair at global route and moved that
partition's clock earlier; the top's ECO stage repairs hold only, so nothing would mend it.
Two boundary inputs reach their first cells with up to 115 ps against 100 ps. The next
commit repairs setup and hold again after the trim (run T3).

9. Run P2: the partition with a fastest input edge
==================================================

Run P2 is the partition of commit ``6519b9e`` (a fastest edge of 10 ps at every input) in
a fresh clone, on 8 threads. After the tree, repair found 259 hold endpoints and inserted
463 buffers (246 and 346 in R11). Global routing ended with no overflow (M2 52.0 %, M3
43.9 %, M4 27.2 %, M5 7.1 %, 394,748 um), setup -1.1 ps, hold +10.1 ps and 59,046
instances. The new own check (``make checks-engine-hold-estimate``, commit ``496c986``)
reads a partition's global route under each sign-off mode with the router's estimates:

=============== ======== ====================================== ==========================
Database        Mode     Worst hold at SS / TT / FF (ps)        Endpoints below 0 at FF
=============== ======== ====================================== ==========================
R11 partition   func     -5.4 / -6.2 / -12.8                    73 (sign-off: 72, -11.7)
R11 partition   shift    +93.4 / +51.3 / +24.1                  0 (sign-off: as func)
R11 partition   shift    -5.4 / -6.2 / -12.8                    73 (mended libraries)
R11 partition   bist     -5.4 / -6.2 / -12.8                    73 (mended libraries)
P2 partition    func     +30.6 / +17.4 / +9.6                   0
P2 partition    shift    +92.8 / +50.8 / +23.5                  0
P2 partition    shift    +30.6 / +17.4 / +9.6                   0 (mended libraries)
P2 partition    bist     +30.6 / +17.4 / +9.6                   0
=============== ======== ====================================== ==========================

On R11's database the check reproduces sign-off's functional misses within 1.1 ps, and on
P2's it finds none. In shift mode it first found no miss on R11 where sign-off found the
same misses as in func. The cause is the kit's clock gate: its falling CLK to GCLK arc
carries the condition ``(ENA) + (!ENA * SE)``, which is true with ``scan_en`` held at 1,
and the timer then disables the default arc, so no rising edge passed the gate and no
register was timed in shift. The flat check and the hand-off timing already read copies
of the libraries without that condition. The hold check reads them too since the commit
after this record's, and its shift line then equals its functional line on both databases
(rows marked mended libraries, on 4 threads). P2's detailed routing waited for R11's top route, since the two do not
fit in memory together (R11's top route held 28.4 GB).

P2's partition then routed clean (18,586 violations after the first pass, then 2,598,
2,070, 78, 16, 16 and 0), went through the ECO stage and its views (mean register clock
arrival 218.7 ps at SS), and its ``signoff run --release`` (07:59 to 08:32 UTC) gave::

    PASS  slack        54 of 54 items passed, 718 s
    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +13.0 ps, hold +10.1 ps, 6,642.6 um2 of cells, 309,570 um of wire and
27.5 mW. P2 carries the room of ``4fb5b6b`` and the fastest edge of ``6519b9e``, but not
the port-buffer placement of ``c7f2660`` (run P3), and it was not built from a release
commit.

10. Run R11: the flat check on the routed top
=============================================

With sign-off's extraction of R11's routed top (variant base, before any ECO round) and
of its partition, the flat check reads at SS:

============ ============= ================= =========================== ============
Partition    Edge at pin   Edge at clock     Offset of mean register     Verdict
             driver        gate inside       from the top's mean
============ ============= ================= =========================== ============
u_engine0    19.2          45.8              +5.9                        ok
u_engine1    23.6          49.2              -18.2                       ok
u_engine2    20.0          46.4              -3.2                        ok
u_engine3    21.6          47.9              -5.2                        ok
============ ============= ================= =========================== ============

::

    CHECK flat_clock_edge_slow 49.2 60.0 PASS (u_engine1)
    CHECK flat_clock_offset_slow 18.2 30.0 PASS (u_engine1)
    CHECK flat_edges_slow 14.9 0.0 FAIL (3 of 392 inputs over their transition, worst u_engine2/bnd_beta_in[4])
    CHECK flat_timing_slow -0.012 0.000 FAIL

Every partition clock is sharp and on time, so E1 holds on a routed layout. The router's
estimates had put ``u_engine0`` 57 ps late; routed, it lies 5.9 ps late, so for these long
clock nets the router's estimates are off by up to 50 ps, and the second aim that acted on
them was removed (commit ``2df5adc``). ``u_engine1``, whose tap that aim strengthened from
``BUFx4`` to ``BUFx8``, is the earliest partition, and its clock gate misses setup by 12 ps
on ``rst_core_n`` (an 87 ps edge after about 330 ps of the top's wire), as the top's own
report read. Three inputs are over their transitions: ``bnd_beta_in[4]`` of ``u_engine0``
and ``u_engine2`` at 113 and 115 ps against 100 ps, and ``scan_in[2]`` of ``u_engine1`` at
163 ps against 150 ps. The first two are driven by a ``BUFx5`` in the channel 5 um from the
pin; the edge grows inside the partition, whose input buffer for that pin (``input994``)
placement left 55 um from it (x = 82.6 um against the pin at 137.5 um). Hold at SS is
+6 ps, before the top's ECO rounds.

11. Run P3: the partition's port buffers beside their pins
==========================================================

ORFS inserts the partition's port buffers before global placement, which pulls each toward
its loads. Commit ``c7f2660`` moves each to its pin before the placement repair. Run P3 is
the partition to placement with that change, on 8 threads, beside P2's route:

=============== ================================== ================ ===================
Run             Port buffer to pin, mean / most    Over 10 um       Setup at placement
=============== ================================== ================ ===================
P2              12.6 / 148.1 um (``scan_out[3]``)   47 of 129        +47.9 ps
P3              2.1 / 3.4 um                       0 of 129         +47.9 ps
=============== ================================== ================ ===================

R11's routed partition had the same spread (11.9 um mean, 41 over 10 um). P3 was not
taken further, so the input edges that this fixes are not yet measured on a routed layout.

