.. ===========================================================================
.. integration.rst : placement, power, clocks, test and views of the block
.. ===========================================================================

==============================
Ilvaite-BCJR Integration Notes
==============================

1 Design
========

Ilvaite-BCJR (module ``ilvaite_bcjr``) is the faster-than-Nyquist log-MAP detector of
the demodulator, built on ASAP7 for an 850 MHz core clock. The top level holds four
instances of one hardened partition, ``bcjr_engine`` (``u_engine0`` to ``u_engine3``),
four ``fakeram7_256x256`` frame-buffer SRAMs and its own logic. Each partition contains
four ``fakeregfile_128x64`` register files, so the block has 20 SRAMs. The ports are
specified in the Ilvaite-BCJR Interface document and the function in the Ilvaite-BCJR
Specification.

Figures that depend on the layout name their run. Release 1.0 comes from run R3,
``make signoff`` and ``make handoff`` from a clean checkout of commit ``1218055``. Run R3
repeated the partition's netlist and timing views of the earlier release run R1, and the
top's databases up to its signed layout, byte for byte, so the figures of run R1 given
below are those of the release; run R1's routed top is in turn the same database as that
of the earlier rebuild, run C2. The top's sign-off figures are those
of its second hold round (variant eco2), which adds 86 hold buffers to the routed database
in two rounds and moves two registers onto leaf nets of the clock tree. Figures that name no run follow from the constraints and
scripts.

2 Floorplan
===========

2.1 Outline and macros
----------------------

The top die is 393.984 x 246.240 um (1.6:1, 97,015 um2) and the partition die
137.592 x 105.840 um (1.3:1, 14,563 um2). At both levels the core lies 1.08 um inside
the die edge. The partitions stand in a 2 x 2 cluster on the east side, rail I in the
north row and rail Q in the south row, and each rail's frame-buffer pair stands west of
its partition row. The placement of run R1 is given in the following table, as the
lower-left corner of each instance.

================== ================== ========== ========== ===========
Instance           Master             x (um)     y (um)     Orientation
================== ================== ========== ========== ===========
u_engine0          bcjr_engine        100.416    126.384    R0
u_engine1          bcjr_engine        248.832    126.384    R0
u_engine2          bcjr_engine        100.416    9.744      R0
u_engine3          bcjr_engine        248.832    9.744      R0
u_fb_ia/u_ram      fakeram7_256x256   7.584      137.280    MY
u_fb_ib/u_ram      fakeram7_256x256   57.072     137.280    R0
u_fb_qa/u_ram      fakeram7_256x256   7.584      20.640     MY
u_fb_qb/u_ram      fakeram7_256x256   57.072     20.640     R0
================== ================== ========== ========== ===========

In run R1 the channels between the partitions are 10.824 um (vertical) and 10.8 um
(horizontal). The core leaves a north strip of 12.936 um, a south strip of 8.664 um and
an east strip of 6.48 um. On the west side lie a 6.504 um strip for the pass-through
input stage, the SRAM pairs with a 16.238 um channel between their pin edges, and a
10.094 um strip for the word registers.

2.2 Top pins
------------

Every signal pin of the top is a 24 x 84 nm rectangle on the die edge, on M4 for the
pass-through on the west and east edges and on M5 for all others on the north and south
edges. The pins of run R1 are given by group in the following table, as x on the north
and south edges and as y on the west and east edges. Some groups are interleaved.

================================================= ====== ===== =========================
Pins                                              Edge   Layer Position (um)
================================================= ====== ===== =========================
smp_data_q[7:0]                                   north  M5    48.396 to 58.860
smp_data_i[7:0]                                   north  M5    114.156 to 127.884
smp_valid, smp_ready                              north  M5    254.988, 256.428
reg_req, reg_write, reg_addr, reg_wdata           north  M5    82.668 to 150.732
reg_ack, reg_rdata                                north  M5    108.204 to 146.892
clk_core, clk_reg, clk_pt                         north  M5    277.932, 220.332, 391.020
rst_core_n, rst_reg_n, rst_pt_n                   north  M5    97.452, 192.300, 242.508
pri_valid, pri_ready, pri_llr[23:0]               south  M5    265.548 to 286.860
ext_valid, ext_ready, ext_llr[23:0]               south  M5    241.932 to 246.348
scan_in[23:0]                                     south  M5    2.124 to 273.612
scan_out[23:0]                                    south  M5    46.956 to 392.364
scan_en, scan_mode                                south  M5    2.316, 97.644
mbist_mode, mbist_done, mbist_fail                south  M5    244.524, 98.796, 115.980
pt_in_valid, pt_in_data[511:0]                    west   M4    10.380 to 231.564
pt_out_valid, pt_out_data[511:0]                  east   M4    10.380 to 231.564
================================================= ====== ===== =========================

Each pass-through bit leaves at the height at which it enters. In run R1
``pt_in_data[k]`` and ``pt_out_data[k]`` sit at y = 10.812 + 0.432 k um, nine M4 tracks
a bit, and both valid pins at y = 10.380 um, each beside its stage flop.

2.3 Partition pins
------------------

The partition's signal pins are of the same size, on M4 on the west and east edges and on
M5 on the south edge. The north edge has no pins. The pins of run R1's partition abstract
are given in the following table, as y on the west and east edges and x on the south.

================================================= ====== ===== =========================
Pins                                              Edge   Layer Position (um)
================================================= ====== ===== =========================
smp_data[7:0]                                     west   M4    46.848 to 47.520
bnd_alpha_in, bnd_beta_out and their valid pins   west   M4    57.024 to 59.712
clk_core (63.552), ctl_*, rst_core_n              west   M4    63.552 to 64.032
cfg_*                                             west   M4    75.168 to 79.584
mbist_*, scan_*                                   west   M4    93.792 to 94.944
bnd_alpha_out, bnd_beta_in and their valid pins   east   M4    56.736 to 59.424
pri_llr[5:0]                                      south  M5    13.824 to 14.304
ext_llr[5:0], ext_valid                           south  M5    122.880 to 123.456
================================================= ====== ===== =========================

2.4 Layers and keep-outs
------------------------

The top routes signals on M2 to M7 and clocks on M4 to M7, and carries power alone on M8
and M9. The partition routes signals on M2 to M5 and clocks on M4 and M5. The top's M6
to M9 straps cover the whole core, and its abstract is written with the occupied layers
as obstructions, so no signal of the chip should cross the block.

Inside the block every macro has a placement halo of 2.16 um, where the rows are cut
out. The top's grid keeps a halo of 1.08 um around the partitions and the frame-buffer
SRAMs, and the partition's grid 2.16 um around the register files. The partition
abstract obstructs M1 to M5 over its outline.

2.5 Pass-through bus over the partitions
----------------------------------------

The top's M6 straps leave free tracks for the pass-through bus over the partitions, where
M1 to M5 belong to the partition. A VSS and a VDD strap of 0.288 um, 0.384 um apart
centre to centre, repeat every 2.7 um. In run R1 this gives 39 pairs over each partition
with a band of 2.028 um between pairs, which holds 29 horizontal M6 tracks (64 nm pitch)
clear of the straps at the 72 nm spacing of a wide wire. Over the height of a partition
1,136 of the 1,654 M6 tracks are free.

In the routed top of run R1 the bus uses these tracks little. Repair inserted 2,804
buffers on the 512 data bits. The partitions have no rows for them, so they stand in the
channels and strips, and most bits go around the partitions from one buffer to the next.
Of the 250 mm of wire of the data bits, 8.9 mm lies on M6 over the partitions, and 451
bits have less than 50 um there. In this form the bus meets its timing and slew limits
at sign-off.

3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply, VDD, at 0.7 V nominal, and one ground, VSS. The top brings
them out on its M8 and M9 straps, the two layers that carry power alone, and both layers
are supply pins of the top's abstract. The partition brings them out on its M5 straps,
on which the top's M6 straps land. The grid of each level is given in the following
table, as the width of a strap and the pitch between straps of one net, in um.

====== ========== ============== ============== =====================================
Layer  Direction  Top            Partition      Use
====== ========== ============== ============== =====================================
M1, M2 horizontal 0.018 / 0.54   0.018 / 0.54   rails along the rows
M5     vertical   0.12 / 5.4     0.12 / 5.4     core straps, the partition's pins
M6     horizontal 0.288 / 2.7                   joins the partitions' M5 pins
M7     vertical   0.544 / 2.7
M8     horizontal 2.0 / 6.25                    power only, supply pins
M9     vertical   2.0 / 6.25                    power only, supply pins, bumps
====== ========== ============== ============== =====================================

In run R1 the top has 62 VDD straps on M9 at x = 6.205 + 6.25 k um and 63 VSS straps at
x = 3.080 + 6.25 k um, each from y = 1.071 to 245.169 um, and 39 straps of each net on
M8. The partition has 25 VDD and 26 VSS straps on M5, at x = 1.512 + 5.4 k um and
x = 1.320 + 5.4 k um, each across all rows.

The table is release 1.0's grid. On the main branch, for the sustained workload, the
partition's M5 straps are 0.216 um wide and the top's M6 straps repeat every 1.35 um, at the
same width; the figures of section 3.3 are on that grid.

3.2 Bump map
------------

The bump map is ``flow/ilvaite_bcjr/bumps.csv`` (bump, net, x_um, y_um, pad_um), written
from the floorplan by ``flow/ilvaite_bcjr/bumps.tcl``. The bumps stand on a 50 um square
array over the whole outline, 8 columns by 5 rows, and each pad is 16 um square. VDD and
VSS alternate in a checkerboard from the lower-left corner, so ``bump_i_j`` (column i,
row j) stands at x = 25 + 50 i um and y = 25 + 50 j um and is VDD where i + j is even,
20 bumps of each net. Each VDD pad lies over three VDD straps on M9 and each VSS pad over
two VSS straps. IR analysis feeds every bump over its pad footprint, at points every 2 um
along those straps, 540 points on VDD and 360 on VSS.

3.3 Power and IR drop
---------------------

The heaviest workload is the testbench's run ``+test=workload``. It streams three
back-to-back frames of a low-SNR channel with priors near zero, two passes each (the
sustained case), with random data on the pass-through bus. The fill of each later frame
overlaps the passes of the frame before it. Power and IR drop are counted over the busy
window between the figures ``busy_start_ns`` and ``busy_end_ns`` that the run prints,
from the start of the first pass of frame 0 to the end of the last pass of frame 1. In
that window all four engines are busy in every cycle but the gaps between passes. Each
SRAM is counted as accessed every cycle, at an estimated 8 mW per 256x256 and 2 mW per
128x64 on top of its Liberty power. The power at TT in the functional mode is given in the
following table, on the main branch's grid (section 3.1), for the partition of run G4 and
the routed top of run G6 before its ECO rounds, which counts each partition at the partition's own figure. Every figure contains
SRAM power and is an estimate.

================ ====================================== ============
Level            Part                                   Power (mW)
================ ====================================== ============
bcjr_engine      four register files                    26.94
bcjr_engine      own cells                              21.06
bcjr_engine      total of one partition                 48.00
ilvaite_bcjr     four partitions, each at 48.00 mW      192.00
ilvaite_bcjr     four frame-buffer SRAMs                41.67
ilvaite_bcjr     own cells                              26.39
ilvaite_bcjr     total of the block                     260.06
================ ====================================== ============

The block draws about 372 mA at the workload and 464 mA at 1.25 times it. The activity
comes from a simulation without cell delays, so glitch power is left out.

Static drop is linear in current, so the limit of 3% at 1.25 times the workload's power
is 2.4% at the workload itself. The drops of the two levels add, and the 2.4% is divided
as 1.6% for the top, from the bumps to the partitions' M5 pins, and 0.8% inside a
partition, from its M5 pins to its cells. Each level is analysed with ideal supplies at
its own pins, the top at the bump feed points and the partition at its M5 straps. The
drops at the workload of the same runs are given in the following table.

============== ====== ================= ================= ====================================
Level          Share  VDD drop          VSS rise          Worst node
============== ====== ================= ================= ====================================
ilvaite_bcjr   1.6%   1.491% (10.44 mV) 1.186% (8.30 mV)  (97.524, 190.35) um, west strip
bcjr_engine    0.8%   0.223% (1.56 mV)  0.217% (1.52 mV)  u_alpha_ram1
sum            2.4%   1.71%             1.40%
============== ====== ================= ================= ====================================

At 1.25 times the workload the sums are 2.14% on VDD and 1.75% on VSS, against 3%. They
rest on the estimated SRAM power and are estimates as well. The top's figures are those of
its routed layout before the ECO rounds, which add a few dozen cells.

4 Clocks and resets
===================

4.1 Clocks
----------

The three clocks are mutually asynchronous and enter on the north edge. Their periods
and uncertainties are given in the following table, and in the shift mode the setup
uncertainty is 300 ps on every clock. Timing applies 5% OCV to cells and nets, and 10%
to the SRAMs, whose views are typical only.

========== ===================== ============= ================= ================
Clock      Period, func and bist Period, shift Setup uncertainty Hold uncertainty
========== ===================== ============= ================= ================
clk_core   1.176 ns (850 MHz)    10 ns         35.3 ps           8 ps
clk_reg    10.0 ns (100 MHz)     10 ns         300 ps            8 ps
clk_pt     1.0 ns (1.0 GHz)      10 ns         30 ps             8 ps
========== ===================== ============= ================= ================

Settings and status cross between clk_reg and clk_core in one synchronizer unit, bounded
to one core period, and nothing crosses into or out of clk_pt.

The insertion delay of a clock is its mean arrival at the top's own registers. It is the
reference of every port budget (section 5), the hand-off Liberty gives it as the clock
latency, and the registers of the chip that face the block should see the clock at that
arrival (the Ilvaite-BCJR Interface document, section 1). The insertion delays of run
R1 are given in the following table, with the number of port registers and the largest
offset of one of them from the mean at SS. The offsets at TT and FF are smaller.

==================== ========= ========= ========= ========== =========== =========
Clock                Mean, SS  Mean, TT  Mean, FF  Port       Offset, SS  Limit
                     (ps)      (ps)      (ps)      registers  (ps)        (ps)
==================== ========= ========= ========= ========== =========== =========
clk_core             536.3     410.4     338.6     189        34.4        58.8
clk_reg              211.5     158.3     128.7     86         8.0         500
clk_pt               371.2     297.0     255.5     1,027      46.2        50
clk_core, partition  235.5     170.6     134.5     799        11.8        58.8
==================== ========= ========= ========= ========== =========== =========

The last row is measured inside the partition from its own ``clk_core`` pin. The top's
tree reaches each partition's pin earlier by that delay, so that the partitions'
registers meet the top's at the same time. The clock slew at TT is at most 20.2 ps at
the top and 18.2 ps in the partition (run R1), against a limit of 60 ps.

4.2 Resets
----------

Each reset pin is asynchronous and active low, and must be held low for at least four
cycles of its own clock, 4.704 ns for ``rst_core_n``, 40 ns for ``rst_reg_n`` and 4 ns
for ``rst_pt_n``. Each reset acts in its own domain without the other clocks, but the
core sees ``rst_reg_n`` through a synchronizer of its own, so clk_core must run while
``rst_reg_n`` is low. A domain enters reset at the second or third rising edge of its
clock after the pin falls and leaves it at the second or third edge after the pin rises.
Its ready, valid and acknowledge outputs fall just after the edge at which it enters
reset and never change between edges of its clock. What each reset alone does at the
ports is given in the following table, after the Ilvaite-BCJR Interface document,
section 7, which is the full statement.

=========== ================================================ ===========================================
Reset       At the ports                                     After the release
=========== ================================================ ===========================================
rst_core_n  ``smp_ready``, ``pri_ready`` and ``ext_valid``   ``smp_ready`` stays 0 until the core holds
            are 0, and ``mbist_done`` and ``mbist_fail``     a copy of the committed settings, within 20
            clear. The register port and the pass-through    clk_reg cycles. The next accepted sample
            keep working.                                    starts a frame in bank A.
rst_reg_n   ``reg_ack`` and ``reg_rdata`` are 0, and the     A request held through the reset is served
            registers and the committed set return to their  again as a new request. ``smp_ready`` stays
            reset values. ``smp_ready`` falls just after the 0 until the reset values reach the core,
            fourth clk_core edge after the port enters       within 20 clk_reg cycles.
            reset. Frames in progress continue.
rst_pt_n    ``pt_out_valid`` is 0. ``pt_out_data`` has no    ``pt_out_valid`` stays 0 until the first
            reset.                                           ``pt_in_valid`` taken after the release has
                                                             passed both stages.
=========== ================================================ ===========================================

5 Port timing
=============

Every budget below is an external delay against the port's clock, counted from the mean
arrival of that clock at the top's own registers (section 4.1), with a minimum of 0 ps.
The budgets are those of ``flow/ilvaite_bcjr/sdc/ports.sdc``. Functional ports keep the
same budget in every mode, and the scan ports keep a fifth of their chain clock's period
at each end. For sign-off every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 4 fF. The budgets of inputs and outputs alike are given in the following
table.

================================================ ====== ========= ========= ========= =========
Ports                                            Edge   Clock     func      shift     bist
================================================ ====== ========= ========= ========= =========
smp_valid, smp_data_i, smp_data_q, smp_ready     north  clk_core  500 ps    500 ps    500 ps
pri_*, ext_*, mbist_done, mbist_fail             south  clk_core  590 ps    590 ps    590 ps
reg_*                                            north  clk_reg   4.0 ns    4.0 ns    4.0 ns
pt_in_valid, pt_in_data                          west   clk_pt    450 ps    450 ps    450 ps
pt_out_valid, pt_out_data                        east   clk_pt    450 ps    450 ps    450 ps
scan_in, scan_out [0] to [21]                    south  clk_core  235.2 ps  2.0 ns    235.2 ps
scan_in, scan_out [22]                           south  clk_reg   2.0 ns    2.0 ns    2.0 ns
scan_in, scan_out [23]                           south  clk_pt    200 ps    2.0 ns    200 ps
================================================ ====== ========= ========= ========= =========

Each reset pin is bounded to one period of its own clock and has no hold requirement.
``scan_mode``, ``scan_en`` and ``mbist_mode`` are static in every mode and held there by
case analysis. Inside the block the partitions' ports have budgets of their own, by port
group, counted from the mean arrival at the partition's own registers. They are given in
the Ilvaite-BCJR Specification, section 6.1, with the transition that the top must deliver
at each partition input.

6 Test
======

6.1 Modes
---------

The block has three timing modes, set by static pins. In func ``scan_mode``, ``scan_en``
and ``mbist_mode`` are 0. In shift every clock runs at 10 ns with ``scan_mode`` and
``scan_en`` at 1. In bist the clocks are as in func and ``mbist_mode`` is 1.
``scan_mode`` = 1 bypasses the three reset synchronizers, so that each reset pin drives
its domain's reset directly. ``scan_en`` is the shift enable of every scan flop and the
test enable of every clock gate. Scan capture has no timing mode of its own.

6.2 Scan chains
---------------

Scan is full scan, inserted by the flow, with each chain inside one clock domain, so no
lockup latch is needed. The top has 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``. Chain 4e + i runs through chain i of ``u_engine<e>`` (e and i from 0
to 3), which the RTL wires, and chains 16 to 23 hold the top's own flops. Each partition
has four chains on its own ``scan_in[3:0]`` and ``scan_out[3:0]``. The chains of run R1
are given in the following table, with the lengths of the flow's stitch reports and the
parity that ``checks/scan_flush.py`` traced on the final netlists. An inverted chain
gives at ``scan_out`` the complement of the bit shifted in.

================================ ============ ========== ========= ==========
Top chains                       Flops of     Clock      Length    Parity
================================ ============ ========== ========= ==========
4e, 4e + 1, 4e + 2               u_engine<e>  clk_core   637       inverted
4e + 3                           u_engine<e>  clk_core   636       true
16 to 20                         top          clk_core   559       inverted
21                               top          clk_core   556       true
22                               top          clk_reg    800       true
23                               top          clk_pt     1,028     true
================================ ============ ========== ========= ==========

The 16 chains through the partitions hold 10,188 flops and the top's own chains 5,179.
The longest chain sets a load at 1,028 shift cycles, 10.28 us at 10 ns. Within a chain
the flops are stitched by location, and the stitch report of each level
(``build/flow/<level>/reports/asap7/<level>/base/scan_chains.txt``) lists them in shift
order.

6.3 Memory BIST
---------------

The memory BIST runs March C- with solid all-0 and all-1 data over all 20 macros at the
functional clock. ``mbist_1p`` at the top tests the four frame-buffer SRAMs, and each
partition's ``mbist_2p`` its four register files through their write and read ports. It
is run as follows.

1. Assert ``rst_core_n`` and set ``mbist_mode`` to 1. ``mbist_mode`` may change only
   while ``rst_core_n`` is asserted.
2. Release ``rst_core_n`` with clk_core running at 1.176 ns. The test starts when the
   core reset ends.
3. Wait for ``mbist_done``, which rises within 3,000 clk_core cycles of the release. The
   testbench's BIST run reads 2,555 cycles, counted from the last of the three reset
   releases, which comes up to nine clk_core cycles after the core's.
4. Read ``mbist_fail``, which is 1 when any read of any of the 20 macros mismatched. It
   does not tell which macro failed.

Both outputs then hold until a core reset, and also read as STATUS bits 24 and 25
through the register port, which works as in function. During the test ``smp_ready``,
``pri_ready`` and ``ext_valid`` stay 0. To return to function, ``mbist_mode`` is cleared
under a core reset, and both outputs clear within three clk_core edges after it falls.

7 Hand-off views
================

``make handoff`` writes the views of both levels under ``build/handoff/``, taken from the
ECO variants of the partition and the top. They are given in the following table.

==================== ===================================== ==================================
View                 ilvaite_bcjr                          bcjr_engine
==================== ===================================== ==================================
GDS                  top with its four partition           partition
                     instances and four SRAM instances
LEF abstract         supply pins on M8 and M9              supply pins on M5
Liberty              SS, TT and FF                         SS, TT and FF
Verilog netlist      final, scan-inserted                  final, scan-inserted
SPEF                 SS, TT and FF                         SS, TT and FF
SDC                  func, shift and bist at each corner   func, shift and bist at each corner
bump map             the map of section 3.2
timing reports       every mode at SS, TT and FF           every mode at SS, TT and FF
==================== ===================================== ==================================

Each Liberty view is written in a session with one corner, from the final constraints
without driving cells on the ports, because the timing model would count a port's
driving cell into every arc from that port, clock ports included. The top's views read
the partition's hand-off views. Each SDC is written by the timer from the mode's
constraints and needs no other file. The SDCs of one mode differ by corner only in the
register that stands for the mean clock arrival. The kit's extraction rules hold one RC
corner, so the SPEF of each level is the same extraction at every corner. The top's LEF
gives its M8 straps as supply pins beside the M9 straps, and ``make handoff`` checks that
the top's GDS holds the four partitions with their layout.

The Liberty views give each input a single setup and hold figure, taken at a sharp
edge. An integrator must deliver the top's inputs with edges as sharp as a ``BUFx4``
beside the pin, or allow for the extra delay of a slower edge.

The SRAMs are the kit's abstracts, with typical-only Liberty views and no layout, and
the GDS holds an empty cell for each. The figures that rest on them are estimates. These
are every power and IR-drop figure, the timing of every path into or out of an SRAM in
the Liberty views and the timing reports, and DRC and LVS, which take each SRAM as a
black box of its LEF pins.

8 Limits of this release
========================

The engines are built with 8 trellis states, not the 16 first planned, because at 16
states a partition synthesized to 121,429 cells against its limit of 50,000 (the
Ilvaite-BCJR Specification, section 10). The throughput is unchanged. At 8 states the
engines use the taps h0 to h3 of the ISI response. The fifth tap h4 (ISI_I1 and ISI_Q1,
bits 7:0) is written, read back and latched with each frame, but has no effect on the
extrinsics (the Ilvaite-BCJR Interface document, section 6.2).

The 20 SRAMs are the kit's ``fakeram7_256x256`` and ``fakeregfile_128x64`` abstracts,
so the figures of section 7 that rest on them are estimates. Simulation uses the
project's own models of both, because the kit's models write by OR and the register
file's model has one port.

The sign-off pending list (``signoff/pending``) holds the open rows, flat timing (below)
and the instance estimate among them. Sign-off counts 243,046 cells over both levels (runs R1 and R3)
against the plan's estimate of about 117,000, because a partition at 8 states places about
2.3 times its planned 25,000 instances.

Release 1.0 is not signed off. Flat timing across the hierarchy misses setup at SS by
74 ps (runs R1 and R3) on a path from the top's ``u_pass_ctrl/eng_isi_q[16]`` into
``u_engine3``, because long top-level wires bring slow edges to the partitions' inputs
(section 7). It stands in the pending list with the attempts that missed it. The
partition and the top pass sign-off with ``--release`` (run R3, the top after its second
hold round), and the other own checks pass. A third ECO round of the top with listed edits
(variant eco3, run F1) also passes the top's sign-off with ``--release`` and leaves a flat
miss of 3.8 ps on ``u_engine3/mbist_mode``. It is not part of this release, and the views
handed off are those of the second round.
