.. ===========================================================================
.. flat_eco.rst : run F1, listed edits on the paths into partition inputs
.. ===========================================================================

==========================================================
Run F1: a fourth attempt at flat timing, by listed edits
==========================================================

1. Starting point
=================

The signed top layout of run R1 (variant eco2, ``release.rst``) passes the top's sign-off,
which reads the partitions' timing views, and misses the project's flat timing check at SS
by 74 ps. Three attempts to repair slow edges at the partitions' inputs in general had
missed (``release.rst``, sections 2 and 3). Run F1 edits only the paths that the flat check
showed to miss, as a listed ECO on the routed top.

The flat check (``checks/flat_timing.tcl``) now also writes, for the functional mode, each
partition input's slowest edge and worst setup and hold slack at its first cells
(``flat_timing_slow_inputs.txt`` and ``flat_timing_fast_inputs.txt``). On run R1's layout at
SS, four inputs missed setup::

    input                    slew_ps  setup_ps  hold_ps
    u_engine3/cfg_isi[16]     629.2     -73.7    549.6
    u_engine1/mbist_mode      193.7     -59.8    548.6
    u_engine3/cfg_isi[17]     479.3     -13.0    512.9
    u_engine3/mbist_mode       41.3      -8.4    510.1

These figures came from an exploratory ``sta`` session with the check's own loading code,
before the listing was added to the check. The check's own listing of run F1's layout is in
section 3.

2. The edits
============

The paths, read in full from the flat session:

* ``u_engine3/cfg_isi[16]`` and ``[17]``: a ``BUFx4`` west of ``u_engine2`` drives about
  285 um of the channel between the partition rows, 57 fF. The wire took 200 ps and reached
  the partition with a 600 ps edge, which made the partition's input buffer 113 ps slow.
* ``u_engine1/mbist_mode``: ``bist_mode`` runs along the same channel, down the channel
  between ``u_engine2`` and ``u_engine3`` to two ``BUFx3`` near y = 85 um (``place9791``, then
  ``place9790``), and back up 134 um to ``u_engine1``.
* ``u_engine3/mbist_mode``: the same route, from ``place9791``.

``flow/ilvaite_bcjr/eco3_edits.txt`` lists six edits: each ``cfg_isi`` driver takes a
``BUFx16f`` and its route a ``BUFx12f`` repeater at its middle; each partition's
``mbist_mode`` takes a buffer of its own (``BUFx12f`` for ``u_engine1``, ``BUFx6f`` for
``u_engine3``), fed from ``place9791``'s input net where its route passes nearest to the
pin. ``flow/common/eco.tcl`` applies them (``ECO_REPAIR`` = edits): it finds repeater and
tap points on the nets' global-route guides, so that the new cells land in the channels
where the wires run, and then legalizes and reroutes as the hold rounds do. An edit list
naming an unknown cell stopped the stage with ``FLW-0961``, and a ``retap`` line without
loads with ``FLW-0963``.

The edits were first judged on global-route estimates of the eleven touched nets, with
sign-off's extraction for the rest, in the flat session: worst setup +13.8 ps (not on an
edited path), ``u_engine3/mbist_mode`` +19.7 ps. A first form with one buffer for both
``mbist_mode`` inputs read +6.7 ps there and was changed before the run. A first form
that put repeaters on every net of the four paths longer than 60 um (20 repeaters) made
the ``bist_mode`` path slower on the same estimates, since the nets were already driven by
16-drive buffers, and was dropped.

3. The run
==========

Run F1 is the ``top-eco3`` recipe run by hand in a clone of commit ``c0105bd``, on run R1's
variant eco2, on 8 threads. Its parasitics were the SS extraction of run R1's ``--release``
sign-off of that layout, in place of the recipe's own ``signoff run --only parasitics``. The stage started at
07:25 UTC and rerouted 11 nets; detailed routing took 33 minutes (451, then 159
violations, then 0) and the GDS was written at 08:05. The top's ECO stage of the release
rebuild (run R3) waited 8.5 minutes for it, stopped, since the two routes together do not
fit in memory.

The flat check of its layout (sign-off's parasitics, ``signoff run --only parasitics``)::

    func   slow  setup  all         -0.004  u_engine3/u_alpha_ram2/u_macro/waddr_in[6]
    func   slow  hold   all          0.030  u_engine2/u_fwd/metric[82]$_DFFE_PP_/SI
    CHECK flat_timing_slow -0.004 0.000 FAIL
    func   fast  hold   all          0.007  u_pass_ctrl/ext_llr[10]$_DFFE_PP_/SI
    CHECK flat_timing_fast 0.007 0.000 PASS

and its listing of the edited inputs::

    input                    slew_ps  setup_ps  hold_ps
    u_engine3/mbist_mode       17.7      -3.8    500.4
    u_engine1/mbist_mode      102.1      22.3    468.2
    u_engine3/cfg_isi[17]     118.6     110.5    400.3
    u_engine3/cfg_isi[16]      98.8     117.0    376.1

Three of the four inputs now pass with margin; the worst flat setup moved from -73.7 ps to
-3.8 ps. The estimates had read the ``mbist_mode`` paths about 20 ps better than the
extraction.

4. The remaining miss
=====================

The path into ``u_engine3/mbist_mode`` at SS, on sign-off's extraction::

    bist_mode$_DFF_P_/CLK          598.9   (the top's tree)
    bist_mode$_DFF_P_/QN           663.5
    rebuffer11771, _05_            700.0
    wire11542 (62 um before it)    760.3
    wire18982 (38 um)              801.2
    wire11740 (122 um, 168 ps)     899.4
    eco_mbist_e3 (100 um, 140 ps)  989.0
    u_engine3 inside               1565.1  (waddr_in[6] of a register file)
    required                       1561.3  (the register file's clock at 462.2, 50 ps setup)

The register file's clock inside ``u_engine3`` arrives 137 ps before the top's register,
and the partition takes 575 ps from its pin, so from the register's output to the pin,
over about 320 um of wire and four buffers, the top has 323 ps and takes 327.

Two further edits were judged on estimates and not run: a repeater in front of
``eco_mbist_e3`` read worse, since the branch to ``place9791`` keeps the same wire on the
net; feeding ``eco_mbist_e3`` from ``wire11740``'s input read +4.9 ps against +19.7 ps for
the run's form. Moving ``bist_mode``'s clock pin one level up the tree would gain about
64 ps at SS, but its scan output reaches ``u_fir_i/coeff[1][29]`` with 37.8 ps of hold at
FF, less than the move, and its paths into ``u_engine0``'s register files have 40.9 ps; it
was not tried.

Flat timing therefore stays open, at -3.8 ps, in ``signoff/pending``.

5. Sign-off of the layout
=========================

``signoff run --release -D layout=eco3`` in run F1's clone, with run R1's partition sign-off
run linked into its ``build/signoff`` (10:34 to 11:13 UTC, 6 jobs) gave::

    PASS  slack        54 of 54 items passed
    SIGNOFF PASS ilvaite_bcjr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +12.5 ps at SS (+3.2 ps on the second round's layout, whose worst path was the
``bist_mode`` path into ``u_engine1``), hold +6.5 ps at FF, port skew 46.7 ps on clk_pt (of
50.0), clock slew 20.2 ps, 174.34 mW, a drop of 1.17% on VDD, 41,790 placed cells (4 more)
and 517,020 um of wire.

Three earlier sign-off runs of this layout did not count. The first stopped at once, since
the clone lacked the top's synthesis netlist, which was then copied from run R1. The second
(4 jobs, 08:16) was stopped a minute in by the clone's own memory guard, since it ran
beside the release rebuild's detailed routing. The third (2 jobs, 08:45 to 10:27) failed
``levels`` and ``record`` because the clone had no partition sign-off run under
``build/signoff``: ``levels`` found no run that had judged the partition's GDS, and without
the partitions' own power the top read 63.8 mW. Its other 28 checks passed with the figures above.

The layout is not rebuilt from a clean checkout, and ``make handoff`` was not run on it.
The third round's input, the second round's layout, is the same database in runs R1 and
R3 (``be7ddb63d6bb``), so ``make top-eco3`` on a clean rebuild starts from it.
