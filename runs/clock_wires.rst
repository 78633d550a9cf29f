.. ===========================================================================
.. clock_wires.rst : runs S11a to S11e, the top's clock wires along the channels
.. ===========================================================================

==========================================================
Runs S11a to S11e: the top's clock wires along the channels
==========================================================

1. Starting point
=================

Run R12 (``release11.rst``), the release 1.1 candidate, failed the top's sign-off on
two clock checks and the flat check on the partition clock offsets:

- ``u_engine1``'s clock tap stood beside the tree's trunk at x = 97 um and its pin buffer
  at x = 245 um. The straight way crosses ``u_engine0``, whose abstract obstructs M1 to
  M5, and the router took the wire round through the channels over 280 um (151 um
  straight), mostly on M4: 123 ps, a 409 ps edge at the pin buffer, and the partition
  159.6 ps after the top's mean. ``u_engine3``'s tap wire ran 205 um (177 um straight).
- Six port registers of ``u_fir_i`` in the north strip came 94.2 ps after the mean of
  ``clk_core``'s registers, against 58.8. Two tree wires above them were routed over 222
  and 205 um, where their ends are 85 and 84 um apart (``clknet_1_1_0_clk_core`` and
  ``clknet_5_31__leaf_clk_core_regs``, read from R12's routed database).

The change (``flow/common/clock_channels.tcl``, and ``drive_partition_clock_pins`` in
``flow/common/clock_tree.tcl``):

- A grid of 2 um cells over the core, with every block macro and its 2.16 um row halo
  blocked, gives the shortest path between two points through the channels and the open
  top area, and its length.
- Each partition's tap drives its pin buffer through clock repeaters (``BUFx12``) evenly
  along that path, at most 40 um apart. The first tap level is chosen with each repeater
  counted as one level. After the level moves, a trim round moves a pin more than 10 ps
  late one level up, or gives an early pin extra repeaters, each a stage of delay, and
  ends on the best setting seen.
- Wires of ``clk_core``'s tree longer than ``CLOCK_WIRE_SPLIT`` (60 um) get repeaters along
  their channel path, towards each group of far sinks, before the port-register balance
  and the partition aim read the tree.
- The partition's mean register clock arrival, which the aim subtracts, is measured with
  the 18 ps edge that the top's pin buffer gives, where it had been measured with the
  flow's 60 ps: 211.3 ps in place of 216.8 on run R12's partition (the flat check reads
  202 ps on sign-off's extraction).

Every run below starts from run R12's placed top (``3_place.odb``, commit ``a5b3bd8``)
and uses run R12's routed partition and its views, in folders of their own under
``/var/cache``; the flat check on the global route (``make checks-flat-estimate``) and
the port-register listing read sign-off's partition output of run R12. The port-register
listing is a script that was not committed: it lists each clock's port
registers against their mean on the router's estimates at SS, as signoff's ``clocks``
check does on the routed layout. The tree, global routing and repair ran on 6 or 7
threads, detailed routing on 8.

2. Run S11a: repeaters on the partitions' tap wires only
========================================================

The partitions' pins are aimed within -9 to +14 ps at the tree stage. ``u_engine1`` is now
driven from ``clkbuf_0_clk_core`` through 4 repeaters along the horizontal channel and the
channel between the columns, and ``u_engine3`` through 3. Global routing: no overflow.
Its hold repair stuck at -101 ps on ``u_fir_i/product[0][5]``'s scan input for 17
minutes (run R12: -52 ps on the same pin). Not routed: the tree above the port
registers is run R12's, whose port registers ended 94 ps late.

3. Run S11b: every long wire of every tree split
================================================

With every clock's tree split into pieces of at most 60 um (60 wires), the mean of
``clk_core``'s registers moved from 540 to 571 ps at the tree stage. Global routing
ended in 9 minutes, with no overflow and no setup miss; hold repair met every endpoint
with 286 buffers.

- Flat check on the global route: SS PASS, offsets -22.4, +20.0, -22.2 and -3.7 ps, edges
  at the first clock cells 41.4 to 42.5 ps, setup +11 ps, no input over its transition.
- Port registers on the router's estimates: ``clk_core`` -16.6 to +52.4 ps (run R12 at the
  same stage: -35.9 to +70.7), ``clk_pt`` -55.3 to +55.2 ps against 50 (run R12: -43.9 to
  +38.0).

Routed clean in 47 minutes (28.8 GB). On sign-off's extraction of the routed layout (no ECO round):

- Flat check at SS: offsets -11.0, +22.9, -12.8 and +3.2 ps, edges 39.3 to 40.1 ps.
  From the global route to the routed layout the offsets moved by +3 to +11 ps.
- signoff ``clocks`` and ``electrical`` (``--only``): FAIL. ``clk_core``'s port skew 72.6 ps at
  SS against 58.8 (``u_fir_i/port_q[0]``), ``clk_pt``'s 70.9 ps against 50
  (``u_rst_pt/sync_q``), a 74 ps clock edge at TT at ``u_pass_ctrl/eng_isi_q[17]`` against
  60, and a 153.7 ps edge at ``u_engine1/scan_in[0]`` against its 150.

The partition clocks pass; the split of the other clocks' trees is what broke
``clk_pt``.

4. Run S11c: split above the port registers only (stopped)
==========================================================

The split limited to ``clk_core`` but including the tree builder's delay-buffer nets
clocked four port registers behind gated branches of ``u_reader`` 73 ps after the mean at
the tree stage, where the balance cannot move them (the path ends at the clock gate). It
was stopped at the tree stage.

5. Run S11d: split above ``clk_core``'s port registers, no delay nets
=====================================================================

The split covers only the nets on the clock paths of ``clk_core``'s port registers, less
the delay-buffer nets (22 wires), and the port registers are balanced to within 20 ps of
the mean. The balance ends with four port registers under ``u_reader``'s gates at +45 ps
that no branch move reaches. The partitions are aimed at -9, +5, -9 and +10 ps.

- Global routing: no overflow; setup repair met 2 endpoints, hold repair 873 buffers.
- Flat check on the global route: SS PASS, offsets -28.1, -24.1, -22.0 and +18.3 ps,
  edges 41.3 to 41.7 ps, setup 0.0 ps, no input over its transition.
- Port registers on the router's estimates: ``clk_core`` -15.6 to +84.5 ps
  (``u_fir_i/port_q``), ``clk_pt`` -40.5 to +41.5, ``clk_reg`` -19.1 to +13.0.

The path to ``u_fir_i/port_q[0]`` has 18 stages; the nets of two balance taps
(``clkbuf_port_18`` and ``clkbuf_port_21``) and of ``clkbuf_5_30__f_clk_core_regs`` load
their drivers with 15 to 23 fF on the router's estimates, against 8 to 11 fF on the
placement estimates that the balance reads.

Routed clean in 44 minutes (29.4 GB, 8 threads); the flow's final report reads setup
+24.7 ps. On sign-off's extraction of the routed layout, before any ECO round:

- Flat check: PASS at SS and FF. At SS the partitions lie at -4.6, -7.9, -12.2 and
  +21.4 ps from the top's mean of 564.4 ps, with edges of 39.3 to 39.9 ps at their first
  clock cells and 17.4 to 17.8 ps at their pin buffers; setup +11 ps; every partition input
  within its transition (23.7 ps to spare). At FF the offsets are -13.4 to +11.3 ps and
  hold +1 ps.
- signoff ``electrical`` (``--only``): PASS; the pending row for the pin buffers' edges has
  nothing left under it.
- signoff ``clocks``: FAIL. ``clk_core``'s port skew is 69.9 ps at SS against 58.8 (8 of 190
  port registers over: ``u_fir_i/port_q[0..7]``, +59.7 to +69.9 ps; run R12: 94.2), 60.5 ps
  at TT (3 over); ``clk_pt`` 33.7 and ``clk_reg`` 22.9 pass. The clock edge at
  ``u_pass_ctrl/eng_isi_q[17]`` is 73.2 ps at TT against 60: the register hangs on a
  level-5 net of the tree, which the first ECO round moves to a leaf.

The path to ``u_fir_i/port_q[0]`` takes the clock back and forth along the horizontal
channel between the partition rows (``clkbuf_port_18`` at x = 159 um, ``clkbuf_2_3_0`` at
101, ``clkbuf_port_21`` at 101, ``clkbuf_5_30__f`` at 152, ``clkrep_0`` at 97 um), then up
the west channel and along the north strip, and five of its buffers drive 16 to 21 fF
with 36 to 46 ps edges. The second ECO round now upsizes the clock buffers that feed
only port registers more than 40 ps late (``upsize_late_port_clocks`` in
``flow/common/eco.tcl``): on this layout's extraction, 31 buffers, after which
``u_fir_i/port_q[0]`` reads +16.7 ps and the latest of ``u_pass_ctrl`` +23.0 ps on the
unchanged wires.

Both ECO rounds then ran as ``make signoff`` runs them (``TOP_LAYOUT`` = eco2), the second
with the upsizing. The first round's script (``eco.tcl``), changed on disk while OpenROAD
was still reading it, stopped with an error after it had written its database; its final
report and views were made from that database as a step of their own. The second round first stopped on
``STA-0127`` at the cell padding, on a clock buffer whose name holds an escaped divider
(fixed in ``16f7b3c``), and ran again:

- First round: 3 registers moved to leaves, 84 hold buffers.
- Second round, on sign-off's extraction of the first: 31 clock buffers upsized to
  ``BUFx16f``, 1 hold buffer, 38 nets rerouted.
- signoff ``clocks`` and ``electrical`` on the second round (``--only``): every item passes;
  ``clk_core``'s port skew is 41.2 ps at SS (``u_reader/word_1[139]``), ``clk_pt``'s 33.8 and
  ``clk_reg``'s 17.4. Both pending rows then fail as having nothing under them, and are
  removed from ``signoff/pending``.
- signoff ``slack``: FAIL. Setup -3.1 ps at SS on five paths from ``ext_ready`` into
  ``u_pass_ctrl/ext_mem``, whose port registers the upsizing moved from +53 ps to about
  +23 ps; hold -7.2 ps at FF on thirteen scan paths inside ``u_fir_i``
  (``coeff[0][20]`` to ``history[0][25]``), 48 ps in all.

The flat check on sign-off's extraction of the second round's layout (the top's, with run
R12's partition sign-off): the partition clocks pass at SS (offsets -2.4, -4.7, -8.8 and
+24.3 ps, edges 39.9 ps) and every input edge passes; timing fails by -3 ps at SS and -7 ps
at FF, on the same paths as the top's own sign-off.

The whole top sign-off with ``--release`` on the second round's layout (signoff 1.6d,
-j 8, 35 minutes, with the pending rows as they stood before this record): 25 checks pass,
drc, lvs, routing, ir, power, gatesim, bench, equiv, mutants and sdc among them. It fails
slack (as above), clocks and electrical (only on the two pending rows), levels (the
partition's GDS was not judged by a partition run in the same output folder) and record
(``runs/signoff.csv`` holds run R12's figures). The partitions' power and currents are not
in its power and IR figures (65.2 mW, 0.81 %), for the same reason.

A third round on sign-off's extraction of the second (``ECO_REPAIR`` = 1: setup to 10 ps
and hold to 12 ps, not part of ``make signoff``) found no setup miss and 169 hold
endpoints, inserted 225 hold buffers, rerouted 805 nets and routed clean. signoff
``slack``, ``clocks`` and ``electrical`` on it (``--only``): hold passes (+12.8 ps) and clocks
passes (port skew 40.9 ps), setup misses by 8.7 ps at SS on eight paths from ``ext_ready``
into ``u_pass_ctrl/ext_mem`` (47.5 ps in all), which the round's own timing did not see,
and the edge at ``u_engine3/pri_llr[2]`` reaches its 150 ps bar. Why the round's timing
misses the ``ext_ready`` paths was not traced.

The layout pictures of the second round are ``img/s11d_ilvaite_bcjr_routing.png`` and
``img/s11d_ilvaite_bcjr_clocks.png``.

6. Run S11e: the balance taps' wires split as well
==================================================

As S11d, with each balance tap driving its branch through repeaters along the channel
path. The partitions are aimed as in S11d. Global routing: hold repair 304 buffers.

- Flat check on the global route: SS FAIL, offsets -37.0, -30.4, -32.7 and -8.1 ps
  (top mean 603.7 ps against 598.7 in S11d).
- Port registers: ``clk_core`` -26.5 to +72.5 ps, ``clk_pt`` -35.4 to +45.8.

The two balance-tap wires on the ``u_fir_i`` path were under 60 um and kept no repeater,
and still read twice their placement load on the global route. The change is not kept.

7. Run S11f: the port registers balanced again on the global routes (failed)
=============================================================================

As S11d, with the port-register balance run a second time after global routing, on the
router's estimates, each round's taps legalized and their nets routed incrementally
(a ``POST_GLOBAL_ROUTE_TCL`` hook). Its first round found 25 port registers more than
20 ps after the mean of 601 ps and moved five branches, two of them whole level-2
subtrees of the tree (``clkbuf_2_1_0_clk_core_regs``, later ``clkbuf_1_1_0_clk_core_regs``);
the mean moved to 583 ps and 88 port registers were late in the second round. The
incremental routing of the second round's edits ended with ``GRT-0116`` (congestion),
which stopped the stage. The hook is not kept.

8. A signoff limitation, tried again
====================================

signoff 1.6d's ``sdc`` check was run (``--only sdc``) on run R12's partition with the
functional SDC's driving cell on the data inputs replaced by the stated transitions of the
specification, section 6.1. Its ``driver`` item failed on all 87 data inputs with "no
set_driving_cell for both edges, min and max", and again with the boundary inputs at
150 ps. The same ``--only sdc`` run on run G2's partition layout (the signoff version
unchanged, 1.6d), with ``set_input_transition -max`` at each group's stated transition and
``-min`` at 10 ps in place of the functional SDC's driving cell on the data inputs, failed the
same item on the same 87 inputs ("no set_driving_cell for both edges, min and max", 28 of 29
items passed). The same test on run G8's partition layout (``signoff run --only sdc`` in a
copy of the checkout whose functional SDC calls ``set_port_transitions`` in place of the
data inputs' driving cell; signoff 1.6d) failed the same item on the same 87 inputs, 28 of
29 items passed. The same test again on run G10's partition layout (signoff 1.6d) failed
the same item on the same 87 inputs (``bnd_alpha_in[0]``, ``[10]``, ``[11]`` and 84 more), 28 of
29 items passed. The pending row ``sdc_input_transition`` stays.
