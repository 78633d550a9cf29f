.. ===========================================================================
.. ir_grid.rst : run G1, grid estimates for the sustained workload
.. ===========================================================================

=================================================
Run G1: grid estimates for the sustained workload
=================================================

1. Cause
========

Sign-off now counts power over the sustained workload's busy window, in which all four
engines run every cycle. Before, the activity was averaged over a run in which the
partitions were gated through the first frame's fill, so their power of 27.5 mW in run R12
is about half of what the window gives. Run R12's top drop was 1.433% on VDD at 174.8 mW,
against the top's share of 1.6%, so the top grid would not hold the new load.

2. Method
=========

``flow/ilvaite_bcjr/ir_estimate.tcl`` solves the static drop of one net on a floorplan
with its grid, with the kit's sheet and cut resistances, each bump feeding the M9 straps
under its pad, each partition and frame-buffer SRAM drawing a stated power and the top's
own cells drawing theirs through the tap cells. The floorplans came from the partition's
placed views of this session's main-branch run (``make engine-abstract-early``) and
``make top-floorplan``, on 3 threads. Pin widths of the partition were varied by editing
a copy of its abstract. The estimate judges nothing, and sign-off's figures are the ones
that count.

With run R12's powers (27.51 mW a partition, 8 mW an SRAM, 32.73 mW of the top's cells)
the estimate gave 1.13% on VDD and 1.10% on VSS, where run R12's sign-off read 1.433% and
1.065%. The figures below are VDD at 55 mW a partition, twice run R12's, 8 mW an SRAM and
40 mW of the top's cells. The partitions' pins are the worst points in every case.

========================================== ========= =============================================
Grid                                       VDD (%)   Note
========================================== ========= =============================================
as in run R12                              2.24
partition straps 0.216 um                  1.61
partition straps 0.216 um, M6 0.16 um      1.39      M6 every 1.35 um
partition straps 0.216 um, macro grid      1.24      M6 every 1.35 um over the partitions only
partition straps 0.216 um, M6 0.288 um     1.08      M6 every 1.35 um, chosen (VSS 1.21)
partition straps 0.24 um every 2.7 um      1.09      a quarter of the partition's M5
========================================== ========= =============================================

With run R12's powers, halving one layer's resistance at a time moved the drop from 7.94 mV
to 7.02 (M8 and M9), 7.06 (M6 and M7), 7.72 (V5), 7.78 (V6 to V8) and 5.65 mV (M5), and a
near-zero M5 to 3.42 mV. The solver feeds a partition's current in through one node at the
centre of each of its pin shapes, so the current enters every M5 strap at its middle and
runs along 0.12 um of M5 to the nearest V5 under the top's M6. That path is more than half
of the top's figure. Wider partition straps and more M6 crossings both shorten it.

3. Change
=========

The partition's M5 straps take the width table's 0.216 um (11% of the M5 tracks, against
7%), and the top's M6 straps repeat every 1.35 um in place of 2.7 um (57% of the layer,
nine free tracks a period). Both go into the next implementation run, whose sign-off gives
the figures that count. The estimate does not model the top's placed cells: run R1's map
had its VDD worst point beside the pass-through flops west of the partitions, which this
estimate spreads over the taps.

4. Run G2: the partition with 0.216 um straps
=============================================

Run G2 is the partition's flow from synthesis to its views with the straps of section 3, on
6 threads, and then ``signoff run --release`` on 4 jobs, in a checkout whose files were
those of commit ``7e1195d`` but for comments. It is not a release run.

Global routing ended with no overflow and 11.2% of M5 in use. Detailed routing took 84
minutes on 6 threads (13,401, 2,677 and 2,248 violations after the first passes, 0 at the
end), where run R12 took 37 on 8. The ECO stage inserted 14 buffers and 9 hold buffers and
rerouted 59 nets, and the flow's final report reads setup +12.7 ps. The partition's clock
mean at SS is 221.3 ps (run S11d's partition: 211.3 ps).

Sign-off passed 28 checks and failed only ``record``, whose ``runs/signoff.csv`` still holds
run R12's figures and lacks the new bench figures::

    PASS  power        3 of 3 items passed
            note: activity is counted from 10432.9 to 30473.1 ns of the run's 40930.3
    PASS  ir           2 of 2 items passed
    FAIL  record       15 of 18 items passed
            fail power_mw: 47.997, recorded as 27.512 (within 0.55)
            fail wire_length_um: 3.2129e+05, recorded as 3.0963e+05 (within 6.19e+03)
    SIGNOFF FAIL bcjr_engine (not signed off): 28 passed; failed: record

====================================== =============== =============== ===============
Figure                                 Run R12         Run G2          Limit
====================================== =============== =============== ===============
Power at the workload (TT)             27.5 mW         48.0 mW
Counted over                           whole run       busy window
IR drop, VDD and VSS                   0.254, 0.194 %  0.22, 0.22 %    0.8 %
Setup at SS (func)                     +11.4 ps        +12.7 ps        0
Hold at FF                             +9.3 ps         +7.1 ps         0
Cell area                              6,643.4 um2     6,655.8 um2
Wire length                            309,630 um      321,290 um
====================================== =============== =============== ===============

With the measured 48.0 mW a partition (40 mW of the top's own cells, 8 mW an SRAM),
``ir_estimate.tcl`` gives the top 0.95% on VDD and 1.06% on VSS with the new grid, and
1.96% and 1.89% with run R12's. Scaled as in section 2 (VDD by 1.27, VSS by 0.97), the new
grid comes to about 1.2% and 1.0% against the top's 1.6%. These are estimates. The top's
sign-off on a routed top with this grid has not been run.

5. Run G3: the top's grid on a routed top
=========================================

Run G3 took the top with the grid of section 3 to detailed routing, to see whether the
denser M6 routes. It used the views of the placed partition (``make
engine-abstract-early``) with its straps widened in a copy of the abstract, the partition
clock mean of run S11d, and ``SKIP_INCREMENTAL_REPAIR = 1`` at global routing, because the
hold repair there on the placed partition's ideal clocks ran over an hour and was stopped.
Its timing means nothing.

Global routing had no overflow, with M6 at 18.5% (``GRT-0096``). Detailed routing on 6
threads left 8,777 violations after its first pass (run R12's top: 13,716) and was still
iterating when the session's time ran out, so it was stopped and nothing was signed.

6. Run G4: the partition's record and sign-off on run G2's layout
=================================================================

Run G4 is ``signoff run signoff/bcjr_engine.toml -j 4 --record`` at commit ``2169f9b`` on
run G2's partition layout, in a checkout whose ``build/`` held run G2's results. The flow's
stages were not run again: since run G2, no file that the partition's flow reads has
changed but for comments in ``flow/bcjr_engine/pdn.tcl``. signoff refuses ``--record``
together with ``--release`` ("CI and releases compare figures with the record; write it in a
run of your own"), so the record was written in a run of its own and the release bars are
applied in a second run, which compares with it.

The record run gave **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record) and wrote the partition's rows of ``runs/signoff.csv``. Its figures
equal run G2's::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VSS 0.21714 % (at most 0.8), 1.52 mV at u_alpha_ram1/u_macro
            drop/VDD 0.22329 % (at most 0.8), 1.56 mV at u_alpha_ram1/u_macro
    figures: bench_busy_start_ns=10433 bench_busy_end_ns=30473 bench_window_pass_cycles=4260.2
             bench_window_steps_per_cycle=3.803 cell_area_um2=6655.8 wire_length_um=3.2129e+05
             power_mw=47.997 setup_slack_ns=0.012685 hold_slack_ns=0.007107

The top's rows of ``runs/signoff.csv`` still hold run R12's figures, since the top has not
been signed off on the new grid.

The release run that follows it, ``signoff run signoff/bcjr_engine.toml -j 4 --release`` at
the same commit on the same layout, gave **SIGNOFF PASS** (29 passed, ``record`` 22 of 22
within 2% of the rows just written; not applicable: frozen, antenna, rebuilt, levels,
faults). It took 37 minutes beside the top's flow (run G5).

7. Run G5: the top on run G2's partition
========================================

Run G5 is ``make signoff SIGNOFF_FLAGS='--release --record'`` at commit ``2169f9b``, with
run G2's partition in ``build/`` and the top's results removed, so that the top ran from
synthesis with the grid of section 3, the settings crossing of commit ``71c91fc`` and the
ECO changes of commit ``f237e0b``, on 8 threads. The partition's sign-off inside it stopped
at once, since signoff takes ``--record`` only without ``--release``; run G4 took its
place.

The top's stages to global routing took 65 minutes (synthesis 2, floorplan 1, placement 8,
clock tree 7, global routing with its repair 34). Global routing ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              770310        284109           36.88%             0 /  0 /  0
    M3              964084        240615           24.96%             0 /  0 /  0
    M4              739977        197084           26.63%             0 /  0 /  0
    M5              828084        110085           13.29%             0 /  0 /  0
    M6              497993         92602           18.60%             0 /  0 /  0
    M7             1012359         47250            4.67%             0 /  0 /  0
    Total          4812807        971745           20.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 633748 um

Its repair inserted 701 buffers for slew and capacitance and 143 hold buffers, and left the
flow's estimates at setup +3.74 ps (``clk_core`` period_min 1172.26 ps against 1176) and
hold -5.01 ps, on the scan path from ``u_reader/eng_smp[2]`` into
``u_reader/word_1[185]/SI``, which the ECO stage's hold margin of 12 ps is there to repair.

Detailed routing started at once and had reached 70% of its first pass (7,695 violations)
when the session's time for runs ended. The run was stopped there: the global-routed
database ``5_1_grt.odb`` is the stage from which the next run goes on. The top has not been
signed off on the new grid, and its power and IR over the busy window are not measured.

8. Run G6: the top routed on the new grid, and its sign-off at each stage
=========================================================================

Run G6 goes on from run G5's global-routed top (``5_1_grt.odb``, commit ``2169f9b``) with
``make top-eco2`` on 8 threads, in a checkout at commit ``e4c885d``, whose flow files equal
``2169f9b``'s; the partition is run G2's. Its first start ran detailed routing and the
final report and then stopped in the first ECO round (below); the second start went on from
the routed database after commit ``e884739``.

Detailed routing took 115 minutes on 8 threads (run R12's top: 67), with 14,487, 1,926,
1,263, 51, 9, 9 and 0 violations after its passes, a peak of 30.0 GB, and 554,073 um of
wire (M2 151,871, M3 142,466, M4 125,385, M5 60,248, M6 51,500, M7 24,824).

The first ECO round stopped after rerouting its 86 nets, since the incremental global
route ended with congestion (``GRT-0116``) on a layout whose full global route had none.
Commit ``e884739`` lets that route go on with ``-allow_congestion``, so that detailed
routing and sign-off judge the result. The incremental router then wrote no congestion
report, and commit ``3878da1`` makes the stage say so in place of a count of zero.

Sign-off of the routed database before any ECO round (``signoff run --only
power,ir,electrical,slack -D layout=base``, 4 jobs):

====================================== ======================================================
Check                                  Result
====================================== ======================================================
power                                  PASS, 260.1 mW at TT over the busy window (10,432.9
                                       to 30,473.1 ns); 233.7 mW of it in the partitions and
                                       SRAMs, each partition at its own run's 48.0 mW
ir                                     PASS, VDD 1.491% (10.4 mV, at ``clkbuf_partition_0``,
                                       (97.524, 190.35) um), VSS 1.186% (8.3 mV), against 1.6%
slack                                  FAIL, setup -16.5 ps at SS on one pass-through path,
                                       ``u_pt_west/out_data[378]`` to ``u_pt_east/out_data[378]``;
                                       hold +3.0 ps at FF
electrical                             FAIL, eight pins over their slew limits at SS: five
                                       buffer inputs up to 872 ps against 320 ps
                                       (``wire11316/A``), and three partition scan inputs up
                                       to 159 ps against 150 ps
====================================== ======================================================

With the partition's 0.22%, the drop at the workload sums to 1.71% on VDD and 1.40% on VSS,
2.14% and 1.75% at 1.25 times the workload, against 3%. The top's drop is 1.49% against the
estimate of about 1.2% in section 4, and its worst point lies in the strip of top-level
cells west of the partitions, as in run R1.

The flat check (``make checks-flat-timing`` on that sign-off run's netlist and parasitics,
4 threads) read::

    CHECK flat_clock_edge_slow 59.1 60.0 PASS (u_engine0)
    CHECK flat_clock_offset_slow 24.0 30.0 PASS (u_engine0)
    CHECK flat_edges_slow 9.6 0.0 FAIL (3 of 392 inputs over their transition, worst u_engine2/scan_in[1])
    CHECK flat_timing_slow -0.017 0.000 FAIL
    CHECK flat_edges_fast 0.9 0.0 FAIL (2 of 392 inputs over their transition, worst u_engine2/scan_in[1])
    CHECK flat_timing_fast 0.003 0.000 FAIL

with the partitions' clocks +24.0, +3.1, +15.2 and +13.2 ps from the top's mean at SS, the
same setup path as sign-off's, and hold +3 ps at FF. Each corner's summary line fails with
any of its parts, here the edges.

The slew misses are on a few long nets from that strip, which global routing had taken
round by the north strip over the partitions: ``net20481`` runs 420 um between pins 158 um
apart (143 um of it on M5, 108 on M6 and 116 on M7), and the guides already held the
detour. The setup miss runs through one of them (``u_pt_west/net20749``, 228 um, 341 ps
of slew). No ECO round repaired slew, so commit ``3878da1`` makes the second round, on
sign-off's extraction, repair slew and load to the Liberty limits before its setup and
hold repairs (``TOP_ECO2_REPAIR = slew_hold``).

The first ECO round (``ECO_REPAIR = hold``, to 12 ps on the flow's parasitics) moved one
register to a nearer clock leaf, read 85 hold endpoints under its margin and changed 43
cells (new hold buffers and resized cells), rerouted 86 nets, and routed clean after 92
minutes of detailed routing (216, 106, 99 and 0 violations). Its script was edited on disk
while it ran (commit ``3878da1``), and the Tcl reader, which takes the script a command at
a time, read on at the old offset in the longer file: the run wrote ``6_1_fill.odb`` and
its SDC and then stopped on a comment line cut in two. The recipe's remaining step
(``do-6_final.sdc do-6_report do-gds``) ran as a command of its own on that database, and
``make top-eco2`` went on from there. No flow script is edited while a flow runs.

The second round (``slew_hold``, on sign-off's extraction of the first round's layout, which
took 110 s) read setup -16.0 ps and hold +10.5 ps before its repairs. ``repair_design``
found 7 slew violations and inserted one buffer; 13 clock buffers of port registers 53 to
62 ps late were upsized; the setup repair met its one endpoint (``u_pt_east/out_data[378]``)
with one Vt swap, to +11.7 ps; and the hold repair found no endpoint under its 5 ps margin.
The round changed 15 cells and rerouted 20 nets.

The second round's detailed routing ended clean after 89 minutes (303, then 84, 92, 1,
1 and 0 violations), and the flow's final report of ``eco2`` reads setup +31.9 ps, hold
-1.8 ps, and the same slew misses as before the round: ``wire11316/A`` 871 ps,
``u_pt_west/wire12088/A`` 503 ps, ``u_pt_west/wire11999/A`` 355 ps and ``wire12585/A``
342 ps against 320 ps, and the three partition scan inputs. ``repair_design`` finds the
misses on the routed parasitics, but sizes its repair on its own estimate of each net, a
tree between the pins, which has no detour: it counted the seven nets repaired with one
buffer. A repair of these nets has to follow, or remove, the detour of their routes.

The detours come from global routing. Its congestion report after five of its repair
iterations (``congestion-5.rpt`` of the base variant, 1,010 gcell markers) holds horizontal
overflow only, in two places: at the west mouth of the channel between the partition rows
(x 100 to 140 um, y 80 to 140 um, 275 markers), and over the north-west partition
(x 120 to 220 um, y 160 to 220 um, about 35 markers in each 20 um square), where M6 is
the only horizontal layer that the top may use and its straps at 1.35 um leave half the
resource of M7 (``GRT-0096``: 497,993 against 1,012,359). The router cleared the overflow
by its last iteration by taking nets round through the north strip. The next run starts
from there: more horizontal room over the partitions in global routing (the platform's
layer adjustment of 0.25 also applies to M6 over the partitions, where there are no pins),
or narrower straps there, judged at global routing by the guides of these nets and by the
electrical check on the estimate.

Sign-off of the second round's layout (``signoff run signoff/ilvaite_bcjr.toml -j 12
--record -D layout=eco2``, 60 minutes) wrote the top's 21 figures to ``runs/signoff.csv``
and ended **SIGNOFF FAIL**, 24 checks passed (power 260.1 mW, ir, routing, gatesim, bench,
mutants and coverage among them), five failed::

    FAIL  drc          3 of 8 items passed, 2552 s
            fail rule/M4.AUX.3: 1849 of 'M4 may not bend' at (49.91, 128.47) in ilvaite_bcjr, ...
            fail rule/M4.S.1: 4758 of 'Min. vertical spacing between M4 : 24nm' at (50.17, 128.18) ...
            fail rule/M4.S.2: 1372 of 'Min. horizontal spacing between M4 : 40nm' at (50.07, 137.44) ...
            fail rule/M4.W.3: 12277 of 'M4 vertical width may not be an even integer multiple ...' at (55.50, 133.65) ...
            fail rule/M5.AUX.3: 30618 of 'M5 may not bend' at (55.51, 133.09) in ilvaite_bcjr ...
    FAIL  lvs          6 of 7 items passed, 1198 s
            fail shorts: 1 shorts: VDD to VSS to alpha_i[10] to alpha_i[5] (the database has no metal on M4 at 1.380 123.090 um)
    FAIL  slack        51 of 54 items passed: hold -0.02 ps at TT, one scan input in u_pass_ctrl
    FAIL  clocks       31 of 33 items passed: clk_core port skew 67.3 ps at SS against 58.8 (3 of 189)
    FAIL  electrical   10 of 19 items passed: 7 pins over their slew limits at SS, as above

Setup is +32.3 ps and the cell area 5,815.2 um2. No earlier layout on this grid was checked
for drc or lvs, so whether these misses come from the ECO rounds or from the grid is not
known. All the drc markers shown lie west of the
partitions, around x = 50 to 56 um and y = 128 to 138 um, between the frame-buffer SRAMs,
and the lvs short names two nets between ``u_engine0`` and ``u_engine1``. The next session
starts by locating both in the GDS of the base variant and of each ECO round.

9. Run G7: the drc and lvs misses of run G6 located
===================================================

Run G7 reads run G6's GDS and databases again, at commits ``f400a67`` and ``e582065``; it
builds no new layout of the top.

**Cause of the M4 and M5 markers and of the short.** The flow's stream step
(``def2stream``) merges the partition's GDS into the top's by cell name, and where both
files hold a cell of one name it adds the shapes of both. Both levels' grids make a via
named ``VIA_VIA45_1_2_58_58``: the partition's has an M4 pad of 144 x 96 nm, the top's one
of 104 x 24 nm. Every one of the top's vias of that name therefore took the larger pad,
which gave the markers between the west SRAMs and the short from VDD to VSS to two
``alpha_i`` nets. ``flow/common/gds_prefix_vias.py`` now writes a copy of the partition's
GDS (``bcjr_engine_stream.gds``) whose via cells take the prefix ``bcjr_engine_``, and the
top streams that copy (``make top-stream`` streams listed variants again). The script was
seen to stop on a GDS without via cells and on one without the named top cell.

Restreamed, run G6's second round (``signoff run --only drc,lvs -D layout=eco2``) passes
lvs, 7 of 7 items, and its drc holds one rule only: ``M4.W.3``, 128 markers, all at
x = 215 um and y = 59 to 68 and 163 to 186 um, inside two partitions.

**Cause of the M4.W.3 markers.** The register files' supplies are M4 bars 96 nm tall.
The partition's grid joins each M5 strap to each bar with a via whose M4 pad covers the
crossing: 216 x 96 nm with two rows of cuts (``via4_5_216_96_2_1_250_58``, 528 vias) and
144 x 96 nm at the block's west edge (``VIA45_1_2_58_58``, 44). The kit's rule ``M4.W.3``
allows no horizontal M4 shape whose height is an even multiple of 24 nm. The partition's
own drc runs on a sample of its windows, and run G4's sample drew none over a register
file, so its sign-off passed. ``flow/bcjr_engine/regfile_vias.tcl``, a stage after the
partition's ECO round (``make engine-regfile-vias``), puts in place of each such via a
twin with one row of cuts and 24 nm M4 pads, and stops when it finds none. On run G2's
partition it replaced 572 vias; the final netlist, SDC and parasitics and the four timing
views came out byte-identical, and a drc window over a register file holds no ``M4.W.3``
marker, where the same window of the old GDS held 80. The partition's sign-off on the
whole new GDS has not run in run G7.

**The fourth ECO round.** ``flow/ilvaite_bcjr/eco4_edits.txt`` lists a repair for each of
run G6's remaining slack, clocks and electrical misses, read from its sign-off's paths on
its SS extraction: repeaters on the four long nets and the three partition scan inputs, a
clock buffer from the gate of ``u_reader``'s ``word_0`` for its three late port registers
(60.0, 62.9 and 67.3 ps after the mean of 571.2 ps), and a buffer in front of
``u_pass_ctrl/pri_llr_q[9]``'s scan input, whose hold at TT was -0.02 ps. ``make
top-eco4`` applies them on sign-off's extraction of the second round and repairs hold to
5 ps (``ECO_REPAIR = edits_hold``). Its start on run G6's build applied every edit as
listed, and its hold repair then found 125 endpoints under 5 ps (worst -34 ps, mostly scan
inputs of ``u_reader``'s ``word_0`` and ``u_fir``, on the wire-load estimate of the new
nets, ``EST-0027``) and inserted 221 hold buffers, for 462 rerouted nets. The machine was
stopped while its detailed routing was at 90% with 793 violations, and the build went with
it; the round has not finished.

10. Run G8: both levels rebuilt from an empty build
===================================================

Run G8 rebuilds the partition and the top from an empty ``build/``, at commits
``2febb7a`` to ``8911ea0``, whose partition and top flow files equal those of runs G2 and
G5 but for the partition's via stage of section 9 and the top's stream copy.

**Partition** (``make engine-abstract`` on 6 threads, then ``signoff run --release`` on
4 jobs). Synthesis to global routing took 22 minutes, with M5 at 11.21% and no overflow.
Detailed routing took 35 minutes (18,811, 2,835, 2,344, 142, 22, 7, 7 and 0 violations
after its passes; run G2's record gives 84 minutes and 13,401, 2,677 and 2,248 for its
first passes, on a machine that was running other work). The ECO stage inserted 14
buffers and 9 hold buffers, rerouted 59 nets (12 minutes of detailed routing, 528, 31, 20
and 0 violations), and the via stage replaced 572 supply vias. The clock mean at SS is
221.3 ps. Sign-off gave **SIGNOFF PASS** with ``--release``, 29 checks, record 22 of 22,
with figures equal to run G4's to the digits that signoff prints: 47.997 mW over the busy
window, setup +12.685 ps, hold +7.107 ps, cell area 6,655.8 um2, wire length 321,290 um.
Its drc ran on 36 of the die's 154 windows; two more runs (``--only drc --seed 2`` and
``--seed 3``) drew 36 others each and passed.

**Top, first start.** The first start had the top's global routing keep 5% of M6 in
place of the platform's 25% (commit ``6ce81b4``), so as to give long nets from the west
strip more horizontal room over the partitions (section 8). Its global route needed
extra iterations to clear overflow, and the hold repair after it began at -374.8 ps and
was stopped at iteration 930 with -356 ps and TNS -90 ns left. A probe of the same clock
tree (``4_cts.odb``; global route and its estimated parasitics, no repair, 4 threads) with
each setting read, at FF:

====================================== =============== ===============
Figure, before repair                  M6 at 25%       M6 at 5%
====================================== =============== ===============
Worst hold                             -102.9 ps       -396.7 ps
Hold TNS                               -11.9 ns        -111.5 ns
``wire12585`` (clock net to the gate   164.1 ps        459.7 ps (84 fF)
of ``u_reader``'s ``word_1``)
====================================== =============== ===============

Both worst paths end on the scan inputs of ``u_reader``'s ``word_1``, whose gated clock is
fed over ``wire12586`` and ``wire12585``, repair buffers on the clock net from
``clkbuf_1_1_0_clk_core`` at the channel mouth to the clock gate in the west strip. That is
one of the long nets whose slew failed run G6's sign-off; with less reserve on M6 the
router took it further round. The change was taken out (commit ``dfd082e``).

**Top, second start** (``make top-grt`` on 8 threads, from the same clock tree). Global
routing repeated run G5's to the last digit: total wire length 633,748 um, usage 20.19%
(971,745 of 4,812,807), no overflow. So the top of this run is run G5's layout, and the
later rounds of run G6, whose edits the fourth round names, are repeated by ``make
top-eco4``.

The net that the reserve made worse is a clock net. The tree builder puts the top's four
clock gates (``u_reader``'s ``word_0`` to ``word_3``, all in the west strip) on the root
tree of ``clk_core`` with the four partitions' clock pins, and not on the registers' tree
(``clk_core_regs``) that clocks the west strip's registers (read from run G8's
``4_cts.odb``). ``word_1``'s gate hangs from ``clkbuf_1_1_0_clk_core``, a first-level
buffer of the partitions' tree, through the repair buffers ``wire12586`` and
``wire12585`` and two delay buffers, and the other three from ``clkbuf_1_0_0_clk_core``.
That wire runs from the channel between the partitions to the gate at (48.9, 146.3) um,
and global routing's detour of it is what made its gated registers the worst hold
endpoints at every start, and one of the slew misses of run G6's sign-off. Moving the
gates onto the registers' tree is a change of the top's clock tree, and so of the layout
that the fourth round's edits name; it is left for a rebuild of the top after the fourth
round's sign-off.

On the placement estimates of run G8's ``4_cts.odb`` at SS (a read-only probe, 2
threads), the gates' clock inputs arrive at 568.3 ps (``word_0``), 496.3 ps (``word_1``),
474.9 and 474.5 ps (``word_2`` and ``word_3``), and the registers of ``u_reader`` at a mean
of 654.0 ps. The registers' tree has buffers 14 to 17 um from the ``word_0`` and ``word_1``
gates whose outputs arrive at 538.3 and 538.5 ps (``clkbuf_3_4_0_clk_core_regs``,
``clkbuf_3_5_0_clk_core_regs``), and leaf buffers 2 to 9 um from the ``word_2`` and
``word_3`` gates at about 660 ps. Driving each gate from a registers' tree buffer of
suitable arrival beside it removes the 150 um wire; its delay buffers are then re-chosen
by the tree stage.

The top of run G8 went on from that global route. Its detailed routing (``make top-eco4``
on 8 threads) ended clean after 53.5 minutes with the pass counts of run G6 (14,487,
1,926, 1,263, 51, 9, 9 and 0 violations; 554,073 um; peak 30.6 GB), and its first ECO
round repeated run G6's (one register moved onto a leaf net, 43 new or resized cells
padded, 86 nets rerouted; 216, 106, 99 and 0 violations). The second round's detailed
routing was in its second pass (303 violations after the first) when the machine stopped,
and the build went with it.

11. Run G9: both levels rebuilt once more from an empty build
=============================================================

Run G9 rebuilds both levels from an empty ``build/`` at commit ``834baed``, whose flow
files differ from run G8's in comments only: ``make engine-abstract`` on 6 threads, then
``signoff run signoff/bcjr_engine.toml -j 4 --release`` beside ``make top-eco4`` on 8
threads, the order that ``make signoff`` takes.

**Partition.** Synthesis to the views took 84 minutes. Detailed routing took 36 minutes
with run G8's pass counts (18,811, 2,835, 2,344, 142, 22, 7, 7 and 0; peak 16.3 GB); the
ECO stage rerouted 59 nets (528, 31, 20 and 0 violations), the via stage replaced 572
supply vias, and the clock mean at SS is 221.3 ps. Sign-off gave **SIGNOFF PASS** with
``--release``, 29 checks, record 22 of 22, in 26 minutes, with run G8's figures to the
digits that signoff prints (47.997 mW, setup +12.685 ps, hold +7.107 ps, cell area
6,655.8 um2, wire length 3.2129e5 um).

**Top.** The stages to global routing took 45 minutes (synthesis and floorplan 3,
placement 6, clock tree 5, global routing with its repair 31). Global routing repeated runs G5 and G8 to the last digit
(633,748 um, 701 repair buffers in 489 nets, 143 hold buffers). Detailed routing took 52
minutes with run G6's pass counts (14,487, 1,926, 1,263, 51, 9, 9 and 0; 554,073 um; peak
30.4 GB), and the first ECO round repeated run G6's (one register moved, 5 hold buffers,
43 cells padded, 86 nets rerouted; 216, 106, 99 and 0 violations), 45 minutes from its
extraction to its final report.

The second round (``slew_hold`` on sign-off's extraction of the first) found 7 slew
violations and inserted one buffer, upsized 13 clock buffers of port registers more than
40 ps late at SS (the latest, ``u_reader``'s ``word_0[133]``, ``[20]`` and ``[2]``, 60.3 to
62.3 ps after the mean of 570.9 ps), found no hold endpoint under 5 ps, padded 15 cells and
rerouted 20 nets. Its detailed routing took 42 minutes (303, 84, 92, 1, 1 and 0 violations,
peak 32.1 GB), the pass counts of run G6's second round.

The fourth round (``edits_hold`` on sign-off's extraction of the second) applied the nine
edits of ``flow/ilvaite_bcjr/eco4_edits.txt`` as listed: repeaters at 427.1, 263.8, 186.4
and 289.7 um routes of the four long nets (two on ``wire11316``), one before each of the
three partition scan inputs on routes of 99 to 100 um, ``eco_word0_ports`` (``BUFx8``) on
``u_reader``'s gated clock of ``word_0`` at (50.60, 147.06) um for the three late port
registers, and a buffer before ``u_pass_ctrl/pri_llr_q[9]``'s scan input. Its hold repair
then found 125 endpoints under 5 ps and inserted 221 hold buffers, and 462 nets were
rerouted, the counts of run G7's start of the same round on run G6's build.

The fourth round's detailed routing ended its first pass with 959 violations (216 and
303 in the first and second rounds) and came down to 327 at 90% of its second pass, 40
minutes after its start, when the run was stopped for the end of the working session; its
database, and the top's sign-off of ``eco4``, were not made. The chain from an empty build
to that sign-off is longer than a session on this machine: 84 minutes for the partition,
45 to the top's global route, 56 for its detailed routing and final report, about 50 for
each of the first two ECO rounds and over an hour for the fourth, and about an hour for
the top's sign-off.

12. Run G10: both levels from an empty build on another machine
===============================================================

Run G10 rebuilds both levels from an empty ``build/`` at commit ``64db7b3`` (the flow files
of run G9), on a machine of the same size (15 cores, 47 GB) whose stages took 1.5 to 2 times
run G9's: ``make engine-abstract`` on 6 threads, then ``signoff run --release`` on 4 jobs
beside ``make top-eco4`` on 8 threads.

**Partition.** Synthesis to global routing took 39 minutes (run G9: 22), with M5 at 11.21%
and no overflow, as before. Detailed routing took 59 minutes with other pass counts than
runs G8 and G9 (13,401, 2,677, 2,248, 133, 22, 7, 7 and 0; runs G8 and G9: 18,811, 2,835,
2,344, 142, 22, 7, 7 and 0; run G2's record gives 13,401, 2,677 and 2,248 for its first
three passes), peak 16.7 GB. The ECO stage inserted 14 buffers and 9 hold buffers and
rerouted 59 nets (444, 31, 20 and 0 violations), the via stage replaced 572 supply vias, and
the clock mean at SS is 221.3 ps. The flow ended 140 minutes after its start. Sign-off gave
**SIGNOFF PASS** with ``--release``, 29 checks, record 22 of 22, in 42 minutes beside the
top's flow, with run G8's figures to the digits that signoff prints (47.997 mW, setup
+12.685 ps, hold +7.107 ps, cell area 6,655.8 um2, wire length 3.2129e5 um).

**Top.** Synthesis and floorplan took 5 minutes, placement 12, the clock tree 9 and global
routing with its repair 38 (peak 2.7 GB). Global routing repeated runs G5, G8 and G9 to the
last digit (633,748 um, 701 repair buffers in 489 nets, 143 hold buffers). Detailed
routing then took another path than run G6's and G9's and ended clean after 129 minutes
(9,593, 1,631, 1,150, 31, 9, 9 and 0 violations; runs G6 and G9: 14,487, 1,926, 1,263, 51,
9, 9 and 0), with run G6's total wire length of 554,073 um, peak 30.4 GB, 5 hours 39
minutes after the run's start. The final report and the GDS followed (8 minutes), and the
run was stopped at the start of the first ECO round, at the end of the working session; the
ECO rounds and the top's sign-off of ``eco4`` were not reached. The fourth round's edits name nets of the global route (repair buffers' nets,
partition scan inputs and ``u_reader``'s gated clock), which this run holds.

**Views.** The partition's views of this run (LEF, the three timing views and the clock
mean, ``make engine-abstract``) are committed in ``views/bcjr_engine`` (commit ``7439e36``),
and the top's flow reads that copy, so that ``make signoff`` runs the top to global routing
beside the partition and starts its detailed routing once the partition's flow has ended.
``make engine-views-check`` compared the copy with this run's build (equal) and failed on a
copy with the clock mean changed and the LEF removed. The copy keeps the build files' dates,
which precede the top's first stage, so that this run's ``build/``, if kept, does not run the
top's flow again. On this machine the top then reaches detailed routing about 140 minutes
after the start in place of 204; its detailed routing, three ECO rounds and sign-off remain
longer than a session.

The ``sdc`` limitation of ``runs/clock_wires.rst``, section 8, was tried again on this
run's partition (signoff 1.6d) with the same result.
