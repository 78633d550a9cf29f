.. ===========================================================================
.. release.rst : release run R1 and release 1.0
.. ===========================================================================

=====================================
Release run R1 and release 1.0
=====================================

1. Before the release run
=========================

Run C2 (``clean_build.rst``, section 6) had rebuilt both levels from a clean checkout of the
final RTL. Its own checks had run in part before that session ended, which its record did not
say: the flat check failed at both corners, with setup -73 ps at SS and hold -2 ps at FF::

    func   slow  setup  boundary    -0.073  u_engine3/u_bm_table/y_table[141]$_DFF_P_/D
    func   fast  hold   all         -0.002  u_pass_ctrl/lane_q[1]$_DFFE_PP_/SI
    CHECK flat_timing_slow -0.073 0.000 FAIL

The hold miss is the one that the top's sign-off also read (three scan inputs, -2.4 ps). The
setup miss starts at ``u_pass_ctrl/eng_isi_q[16]``, where the top's sign-off read +16 ps. Its
net runs from a ``BUFx4`` over about 300 um to ``u_engine3/cfg_isi[16]`` and reaches the
partition's input buffer with a slew of 596 ps, which makes that buffer 113 ps slow. The
partition's timing views give each input a scalar setup and hold figure, taken at the sharp
slew of the partition's own sign-off, and no slew limit, so neither the top's repairs nor its
sign-off saw the slow edge. At SS, 249 of the 400 partition inputs of run C2 saw more than
60 ps, 94 more than 200 ps and 43 more than 300 ps.

The top's ECO stage was changed for both misses. It now reads copies of the partition's views
with a 60 ps slew limit on every data input (``flow/ilvaite_bcjr/input_slew_views.py``),
repairs slew and load to the Liberty limits without margin, and then repairs hold to 12 ps.
On run C2's routed top the repairs inserted 354 buffers on 201 nets and 91 hold buffers.

A first test of the stage on run C2's top routed clean and then stopped::

    [ERROR ODB-0269] Unable to open $::env(REPORTS_DIR)/eco_route_drc.rpt to write markers

The reroute ran inside ``tee`` with its command in braces, which ``tee`` does not substitute.
The command is now built as a list. Two later tests of the whole stage on run C2's top were
stopped by the kernel for memory, while the release run's partition routed beside them (28
and 15 GB), so the stage first ran to its end in the release run.

The partition's views are written from the flow's constraints, which drive every data input
through a ``BUFx4``. The timing model counts that cell into each input's arcs, so the views
read hold at the partition's inputs 2.1 to 5.9 ps better at FF (5.1 to 14.7 ps at SS) than
views written without it, and setup as much worse (run E5's views against those of
``make handoff``). The top's sign-off reads the flow's views. The flat check reads the
netlists and is not affected. The hand-off views are written without driving cells.

2. Run R1: make signoff from a clean checkout
=============================================

Run R1 is ``make signoff`` in a fresh clone of commit ``475430c`` whose ``build/`` was an empty
folder, with the default settings: both flows on 8 threads, ``TOP_LAYOUT`` = eco, the
partition's sign-off (4 jobs) beside the top's flow, the top's sign-off on 8 jobs and the own
checks with ``make -k -j 4``. It started at 00:39 UTC and ran the stages below.

============================================= ============= =========
Stage                                         Ended (UTC)   Minutes
============================================= ============= =========
partition synthesis                           00:42         3
partition floorplan to routed GDS             01:31         49
partition ECO stage, views one corner a run   01:51         20
top synthesis on the partition's views        01:52         1
partition sign-off, beside the top's flow     02:17         26
top floorplan to routed GDS                   02:58         66
top ECO stage (slew and hold repair), GDS     03:39         41
============================================= ============= =========

The partition's databases have the same checksums as run C2's, from synthesis
(``cd580326f0a9``) through placement (``89747b9b87b6``) and the tree (``dcb37110ff37``) to the
ECO variant's netlist (``f58ef67a60d1``) and typical view (``e80c90b1fca6``). So do the top's
synthesized (``2d455778e4f9``) and placed (``c708421f8b06``) databases, and its detailed routing
gave run C2's 517,039 um of wire. The partition's sign-off gave::

    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +12.7 ps at SS, hold +7.0 ps at FF and 27.64 mW, as in run C2.

The top's ECO stage inserted 354 buffers on 201 nets for slew and 91 for hold, and its
reroute of 736 nets ended clean. Its final report then read::

    wns max -96.87
    tns max -248.14

on the reset path from ``u_rst_core/sync_q`` to ``u_engine1/rst_core_n``. The stage had read
the routed top's extracted parasitics only, so the nets that its slew repair split had no wire
in its analysis (``EST-0027``). It left a ``BUFx2`` driving about 300 um of wire (50 fF, a
565 ps edge at the next buffer) in front of a partition pin whose setup figure is 342 ps.
``make signoff`` was stopped there, during the top's sign-off.

3. The top's ECO stage, two more attempts
=========================================

With placement estimates for every net ahead of the slew repair (commit ``3d88d30``), the
stage found 1,407 hold misses after the same slew repair and inserted 2,168 hold buffers,
because the estimates of the clock nets differ from their routed parasitics. It was stopped
before its reroute and the change was taken out again.

Run R2 moved the slew limit into the top's flow (commit ``77be36c``): the top read copies of
the partition's views with a 100 ps limit on every data input (60 ps after the flow's 40%
slew margin) from synthesis on, on run R1's partition. The repairs at placement and at the
tree buffered the partition inputs, and the sharper edges then missed the partition's hold
figures: repair at global routing found 836 hold endpoints (209 in run R1) and inserted
1,296 hold buffers (225), and the incremental global route ended with congestion
(``GRT-0116``), where the first global route had none. Run R2 stopped there.

Run R1's routed top was then given the hold-only ECO stage (``ECO_REPAIR`` = hold, 12 ps),
which is the stage of the release commit. It moved the same two registers, found 79 hold
endpoints, inserted 83 hold buffers and rerouted 170 nets clean in 33 minutes, with 517,186 um
of wire. Its final report read setup +2.09 ps and no negative slack. The sign-off below is of
this ECO variant. The partition inputs keep their slow edges, so the flat check's setup miss
of run C2 is expected to remain.

4. Sign-off of the first round
==============================

``signoff run --release`` of the first round's layout (variant eco) failed ``slack`` alone::

    FAIL  slack        51 of 54 items passed, 313 s
            fail hold/func/FF: -0.002498 ns (at least 0), u_pass_ctrl/lane_q[4]$_DFFE_PP_/QN
                 to u_pass_ctrl/lane_q[1]$_DFFE_PP_/SI; 3 of 11714 endpoints miss, by 0.004242 ns in all

The first round had read these endpoints above its 12 ps margin. signoff extracts with its
own via resistances, and its tree clocks the capturing flops later than the flow's extraction
does. The own checks of that layout gave::

    CHECK flat_timing_slow -0.074 0.000 FAIL      (setup, u_engine3/u_bm_table/y_table[141])
    CHECK flat_timing_fast -0.002 0.000 FAIL      (hold, u_pass_ctrl/lane_q[1] SI)
    CHECK partition_channels 10.824 12.0 PASS
    CHECK partition_utilization 54.8 52.0..56.0 PASS
    CHECK slvt_share_chip 2.5 32.0 PASS
    SCAN FLUSH PASS                               (partition 4 chains, top 24 chains)
    XSTATE PASS

5. Second hold round on sign-off's parasitics
=============================================

The second round (``make top-eco2``, variant eco2) reads signoff's extraction of the first
round's layout (``signoff run --only parasitics``). It read the same -2.5 ps, found the three
endpoints below its 5 ps margin, inserted three hold buffers and rerouted six nets. It ran
by hand in run R1's clone, with the commands of the ``top-eco2`` recipe.

Its reroute ended clean after three passes of the router over the top (65, 2 and 0
violations), and the stage ended at 05:16 UTC, with setup +3.2 ps in its final report.

``signoff run --release`` of this layout (``-D layout=eco2``, 05:16 to 05:46 UTC) gave::

    PASS  slack        54 of 54 items passed, 403 s
    SIGNOFF PASS ilvaite_bcjr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +3.2 ps at SS, hold +6.3 ps at FF, port skew 34.4 ps on clk_core (of 58.8) and
46.2 ps on clk_pt (of 50.0), clock slew 20.2 ps at TT, 174.34 mW and a drop of 1.17% on VDD.
The partition's ``signoff run --release`` (02:18 to 02:38 UTC) had given::

    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the second round's layout gave::

    CHECK flat_timing_slow -0.074 0.000 FAIL      (setup, u_engine3/u_bm_table/y_table[141])
    CHECK flat_timing_fast 0.006 0.000 PASS
    CHECK partition_channels 10.824 12.0 PASS
    CHECK slvt_share_bcjr_engine 0.2 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 15.3 32.0 PASS
    CHECK slvt_share_chip 2.5 32.0 PASS
    SCAN FLUSH PASS                               (top, 24 chains)

The partition's scan flush, its utilization (54.8%) and the four-state check, which do not
depend on the top's layout, had passed on the first round's checks.

A listing of every failing path through a partition's pins at SS, in the flat check's own
session on this layout, found 108 endpoints from two start registers: 61 from
``u_pass_ctrl/eng_isi_q[16]`` over ``u_engine3/cfg_isi[16]`` into ``u_bm_table`` (-73.7 to
-29.5 ps), and 47 from ``bist_mode`` over ``u_engine1/mbist_mode`` into the register files'
address and data pins (-59.8 ps at worst). So two long nets carry the whole miss, and both
are static while the engines run.

6. Hand-off
===========

``make handoff`` ran in run R1's clone at commit ``344a4d6`` on the partition's ECO variant
and the top's second hold round (``make -o engine-eco -o top-eco -o top-eco2 handoff
TOP_LAYOUT=eco2``, since the clone's dates would have rebuilt the ECO stages), in 5 minutes
and a second run of the summary tables once the top's sign-off had written its report. Its
GDS check found the four partitions with their layout, and the SRAMs as the kit's abstracts
without layout::

    bcjr_engine              4 placed, box (0,0;137.592,105.84)
    fakeram7_256x256         4 placed, box ()

Its summary tables are committed as ``release_timing.rst`` (18 sessions, every mode and
corner of both levels, with the flat check beside them) and ``release_power.rst``, and its
pictures in ``doc/img``. The top's hand-off views read the partition's views written without
driving cells, so the top's setup at SS reads +12.3 ps there against +3.2 ps in sign-off,
which reads the flow's views. The power table gives, at 1.25 times the heaviest workload,
1.78% of drop on VDD and 1.69% on VSS over both levels, against 3%.

7. Against the README
=====================

The README's targets table gives the figures above: both levels' sign-off with
``--release``, the own checks of the second round's layout and the hand-off tables. Flat
timing (-74 ps) and the instance estimate (243,046 cells) stay open in ``signoff/pending``,
so the release is not signed off. A clean ``make signoff`` of the release commit was not run
in this run: its stages are those that run R1 ran, and its second hold round ran by hand.
Run R3 (section 8) is that rebuild.

8. Run R3: make signoff and make handoff from a clean checkout of the release
=============================================================================

Run R3 is ``make signoff`` and then ``make handoff HANDOFF_RUN=R3`` in a fresh clone of
commit ``1218055`` whose ``build/`` was an empty folder, with the default settings: both
flows on 8 threads, ``TOP_LAYOUT`` = eco2, both levels signed off with ``--release``
(``SIGNOFF_FLAGS``, the only change to the flow since run R1's hand-off besides
``runs/signoff.csv``), the partition's sign-off (4 jobs) beside the top's flow, the top's
sign-off on 8 jobs and the own checks with ``make -k -j 4``. It started at 06:27 UTC.

============================================= ============= =========
Stage                                         Ended (UTC)   Minutes
============================================= ============= =========
partition synthesis                           06:29         2
partition floorplan to routed GDS             07:11         42
partition ECO stage, views one corner a run   07:29         18
top synthesis on the partition's views        07:31         2
partition sign-off, beside the top's flow     07:51         20
top floorplan to routed GDS                   08:50         79
top ECO stage, first hold round               09:30         40
second hold round on sign-off's parasitics    10:12         42
top sign-off                                  10:40         28
own checks, ``make -k -j 4``                  10:56         16
``make handoff``                              11:02         6
============================================= ============= =========

The top's detailed routing was held (stopped) for 8.6 minutes, from 07:53 to 08:01, while
run F1 (``flat_eco.rst``) routed beside it, since the two routes together do not fit in
memory. The databases below show that this changed no result.

The partition's netlist (``ac097fa15432``), its routed database (``50fb12c1b9a9``) and its
three views have run R1's checksums. Its ECO variant's database differs over its second
half, with the same netlist, views and parasitics (the SPEF differs in five bytes of its
date line). The top's routed database (``fb9aba476d77``), its first hold round
(``104271d1ccb2``) and its second (``be7ddb63d6bb``, netlist ``ce8dc872081b``) have run R1's
checksums. The GDS files of both levels differ from run R1's only inside their BGNLIB and
BGNSTR records, which hold the dates of writing. Both
sign-off runs gave run R1's figures, every one of them equal but the RTL simulation's time::

    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ilvaite_bcjr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks on the second round's layout gave run R1's figures::

    CHECK flat_timing_slow -0.074 0.000 FAIL      (setup, u_engine3/u_bm_table/y_table[141])
    CHECK flat_timing_fast 0.006 0.000 PASS
    CHECK partition_channels 10.824 12.0 PASS
    CHECK partition_utilization 54.8 52.0..56.0 PASS
    CHECK slvt_share_bcjr_engine 0.2 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 15.3 32.0 PASS
    CHECK slvt_share_chip 2.5 32.0 PASS
    SCAN FLUSH PASS                               (partition 4 chains, top 24 chains)
    XSTATE PASS

``make signoff`` therefore exited with an error, on the flat check alone, after 269
minutes.

``make handoff`` then ran in 6 minutes on the same build and exited 0. Its timing and power
tables equal those of run R1 line for line but for the run's name and commit; they are
committed as ``release_timing.rst`` and ``release_power.rst`` in place of run R1's. The
README's targets table and the integration notes give these figures.

