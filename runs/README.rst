.. ===========================================================================
.. README.rst : table of flow runs
.. ===========================================================================

=========================
Ilvaite-BCJR flow runs
=========================

1. Runs
=======

Each run below is one pass of the flow from synthesis to the stage named. Slack is at SS
(0.63 V, 100 C) with 5% OCV, with ideal clocks for runs that end at placement and from
signoff's own extraction for routed runs, and hold is at FF. Overflow and DRC counts are
only given from global and detailed routing on, so they are empty until a run reaches them.
Runs that decided something have a record of their own in this folder.

.. list-table:: Flow runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - E1
     - bcjr_engine, 16 states
     - placement
     - -71.5
     - -14,570
     - -5.2 (FF)
     - n/a
     - n/a
     - 13,400 um2 cells, die 193.968 x 149.040 um
     - ``engine_states.rst``
   * - E2
     - bcjr_engine, 8 states
     - placement
     - +0.02
     - 0
     - -5.9 (FF)
     - n/a
     - n/a
     - 6,845 um2 cells, die 143.424 x 110.160 um
     - ``engine_states.rst``
   * - T1
     - ilvaite_bcjr
     - placement
     - +105.9 (clk_core), +921.8 (clk_reg), +186.7 (clk_pt)
     - 0
     - -1.0 (FF)
     - n/a
     - n/a
     - 4,289 um2 own cells, die 407.808 x 254.880 um
     - ``top_place.rst``
   * - E3
     - bcjr_engine, 8 states
     - placement
     - +5.4
     - 0
     - -4.5 (FF)
     - n/a
     - n/a
     - 7,645 um2 with macros, die 143.424 x 110.160 um
     - ``engine_states.rst``
   * - E4
     - bcjr_engine, 8 states
     - GDS, signoff run
     - -12.8 (+9.4 after the ECO, flow's report)
     - -29
     - +4.1
     - 0
     - 0
     - 6,605 um2 cells, die 143.424 x 110.160 um
     - ``engine_route.rst``
   * - T2
     - ilvaite_bcjr on E4
     - detailed routing, stopped
     - met at global route
     - 0
     - met at global route
     - 0
     - 10,135 after the first pass
     - die 407.808 x 254.880 um
     - ``top_route.rst``
   * - E5
     - bcjr_engine, 8 states
     - GDS, ECO, signoff run
     - +7.0
     - 0
     - +10.1
     - 0
     - 0
     - 6,598 um2 cells, die 137.592 x 105.840 um
     - ``engine_route.rst``
   * - T3
     - ilvaite_bcjr on E5
     - GDS, signoff run (ECO rerun open)
     - +33.0
     - 0
     - -5.1 (14 input ports)
     - 0
     - 0
     - 5,072 um2 own cells, die 393.984 x 246.240 um
     - ``top_route.rst``
   * - T4
     - ilvaite_bcjr on E5
     - GDS, signoff run, ECO variant
     - +74.2
     - 0
     - -3.5 (6 scan paths); +8.8 after the ECO
     - 0
     - 0
     - 5,103 um2 own cells, die 393.984 x 246.240 um
     - ``top_route.rst``
   * - T5
     - ilvaite_bcjr on E5, new top grid
     - GDS, ECO variant, signoff runs
     - +12.6 (+33.7 at registers)
     - 0
     - +2.4
     - 0
     - 0
     - 5,476 um2 own cells, die 393.984 x 246.240 um
     - ``top_route.rst``
   * - C1
     - both levels, ``make signoff`` from a clean checkout
     - GDS, ECO variants, signoff runs, own checks
     - partition +7.0, top +12.6
     - 0
     - partition +10.1, top +2.4
     - 0
     - 0
     - same figures as E5 and T5
     - ``clean_build.rst``
   * - T6
     - ilvaite_bcjr on E5, second review's RTL
     - GDS, ECO variant, signoff runs, own checks
     - +18.1
     - 0
     - +2.4
     - 0
     - 0
     - 5,509 um2 own cells, die 393.984 x 246.240 um
     - ``top_signoff.rst``
   * - C2
     - both levels, ``make signoff`` from a clean checkout of ``00956a9``
     - GDS, ECO variants, signoff runs, flat check
     - partition +12.7, top +2.1; flat -73 (slow edge into ``u_engine3``)
     - 0
     - partition +7.0, top -2.4 (three scan inputs)
     - 0
     - 0
     - partition 62,270 cells after synthesis
     - ``clean_build.rst``
   * - R1
     - both levels, ``make signoff`` from a clean checkout of ``475430c``, then the hold-only top ECO stage
     - GDS, ECO variants, ``--release`` signoff runs, own checks, hand-off
     - partition +12.7, top +3.2; flat -74 (slow edges into ``u_engine3``)
     - 0
     - partition +7.0, top +6.3 after the second round (-2.5 after the first)
     - 0
     - 0
     - databases of run C2 up to the top's ECO stage
     - ``release.rst``
   * - R2
     - ilvaite_bcjr on R1's partition, 100 ps slew limit at the partition inputs
     - global route (stopped)
     - n/a
     - n/a
     - 836 hold endpoints, 1,296 hold buffers at global routing
     - GRT-0116 after repair
     - n/a
     - 42,135 placed cells
     - ``release.rst``
   * - R3
     - both levels, ``make signoff`` and ``make handoff`` from a clean checkout of ``1218055`` (release 1.0)
     - GDS, ECO variants, ``--release`` signoff runs, own checks, hand-off
     - partition +12.7, top +3.2; flat -74 (slow edges into ``u_engine3``)
     - 0
     - partition +7.0, top +6.3
     - 0
     - 0
     - run R1's netlists, views and top databases, by checksum
     - ``release.rst``
   * - F1
     - ilvaite_bcjr, third ECO round (listed edits) on run R1's variant eco2
     - GDS (variant eco3), ``--release`` signoff run, flat check
     - top +12.5; flat -3.8 (``u_engine3/mbist_mode``), was -74
     - 0
     - top +6.5; flat +7 at FF
     - 0
     - 0
     - 6 edits, 4 new cells, 11 nets rerouted
     - ``flat_eco.rst``
   * - R10
     - both levels, release 1.0 (``5482ab1``) rebuilt to show the extended flat check failing
     - partition views; top global route (its detailed route killed for memory)
     - flat -70 at SS on the router's estimates (R1: -74 on sign-off's extraction)
     - n/a
     - n/a
     - 0 (top)
     - n/a
     - clock edge 283 ps at ``u_engine1``, 146 of 392 inputs over their transition
     - ``edge.rst``
   * - N1
     - bcjr_engine, registered edge and port budgets (``9e3b0f4``)
     - detailed routing, stopped with 2 M4 shorts after 43 iterations
     - -0.2 (flow, global route)
     - -0.2
     - +6.5 (flow, global route)
     - 3 at a 25 % reserve, 0 at 20 %
     - 2
     - 59,393 instances, 55.9 % with the register files
     - ``edge.rst``
   * - N1 top
     - ilvaite_bcjr on run N1's partition views from its global route, second pass (``a617ee4``)
     - global route, flat check on the router's estimates
     - +4.7 (flow); flat +8
     - 0
     - +15 (flow); flat +22 at SS
     - 0
     - n/a
     - 50,595 instances; partition clocks 19 to 41 ps early (bar 30)
     - ``edge.rst``
   * - N1 top, third pass
     - ilvaite_bcjr, as above, pins aimed with the partition's mean clock arrival (``8ea6264``)
     - global route, flat check on the router's estimates
     - flat -63 (``rst_core_n`` left at 800 ps into ``u_engine1``)
     - n/a
     - flat +20 at SS
     - 0
     - n/a
     - partition clocks 13 to 33 ps early (bar 30)
     - ``edge.rst``
   * - P1
     - bcjr_engine, recursion room sized to its cells (``4fb5b6b``), 20 % routing reserve
     - global route; detailed routing stopped after its first iteration (R11 builds the same)
     - -1.6 (flow, global route)
     - -2.1
     - +10.0 (flow, global route)
     - 0
     - n/a
     - 58,942 instances, 56 % with the register files
     - ``edge.rst``
   * - P1b
     - bcjr_engine, as P1 at the platform's 25 % routing reserve
     - global route; detailed routing on 4 threads as a fall-back
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 396,329 um of global routes
     - ``edge.rst``
   * - T1
     - ilvaite_bcjr, N1's third pass again from its tree, no buffer removal, taps trimmed (``ca7184e``)
     - global route, flat check on the router's estimates
     - flat +6 at SS
     - 0
     - flat -11.1 at FF before any ECO round (early views' clock paths too long)
     - 0
     - n/a
     - partition clocks 4.5 to 12.9 ps early (bar 30), clock edges 52 to 55 ps (bar 60)
     - ``edge.rst``
   * - R11
     - both levels, ``make signoff`` from a fresh clone of ``2d4879c`` (release candidate)
     - partition signed (FAIL on hold at its inputs); top routed, first ECO round stopped for memory
     - partition +9.8; top -12.3 (flow, routed)
     - 0
     - partition -11.7 at FF (72 endpoints, inputs); top -47 (flow, routed, before ECO)
     - 0
     - 0 (both levels)
     - partition 6,635.5 um2 of cells, 27.5 mW; top 53,774 instances, route 68 min at 28.5 GB
     - ``edge.rst``
   * - T2
     - ilvaite_bcjr, R11's global routing again with the tap level moves (``7bc33f5``)
     - global route, flat check on the router's estimates
     - flat -36 at SS (``rst_core_n`` into ``u_engine1``'s clock gate)
     - n/a
     - flat +6 at SS
     - 0
     - n/a
     - partition clocks -19.7 to +3.8 ps from the top's mean (bar 30)
     - ``edge.rst``
   * - P2
     - bcjr_engine, fastest input edge of 10 ps for hold (``6519b9e``)
     - GDS, views, ``--release`` signoff run: SIGNOFF PASS (29 checks)
     - +13.0
     - 0
     - +10.1 (R11: -11.7)
     - 0
     - 0
     - 6,642.6 um2 of cells, 27.5 mW
     - ``edge.rst``
   * - P3
     - bcjr_engine, port buffers beside their pins (``c7f2660``)
     - placement
     - +47.9 (ideal clocks)
     - 0
     - n/a
     - n/a
     - n/a
     - port buffers 2.1 um from their pins on average, at most 3.4 (P2: 12.6, 148.1)
     - ``edge.rst``
   * - R12
     - both levels, ``make signoff`` and ``make handoff`` from a fresh clone of ``a5b3bd8`` (release 1.1 candidate)
     - GDS, ECO rounds, sign-off: partition SIGNOFF PASS, top SIGNOFF FAIL (clocks, electrical, record); own checks (flat FAIL); hand-off
     - partition +11.4; top +26.3; flat +11
     - 0
     - partition +9.3; top +8.0; flat -5 at FF (into ``u_engine1``)
     - 0
     - 0 (both levels)
     - partition clocks +29.1, +159.6, -15.3 and +61.1 ps from the top's mean (bar 30); 0 of 392 input edges over; the flat check on its global route read +176.5 at ``u_engine1``
     - ``release11.rst``

   * - S11a
     - ilvaite_bcjr on R12's placement, partition tap wires through channel repeaters (``8039bb8`` without the port-path split)
     - global route
     - n/a
     - n/a
     - repair stuck at -101 on a scan input
     - 0
     - n/a
     - partition pins within -9 to +14 ps of the aim at the tree stage
     - ``clock_wires.rst``
   * - S11b
     - ilvaite_bcjr on R12's placement, every tree's long wires split as well
     - detailed route; signoff ``clocks``, ``electrical`` and the flat check on sign-off's extraction
     - flat +11 at SS
     - 0
     - n/a
     - 0
     - 0
     - partition clocks -11.0, +22.9, -12.8 and +3.2 ps from the top's mean; port skew clk_core 72.6 ps, clk_pt 70.9 ps (bars 58.8 and 50)
     - ``clock_wires.rst``
   * - S11c
     - as S11b, clk_core only, delay nets included
     - tree stage, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - four port registers behind gates 73 ps late
     - ``clock_wires.rst``
   * - S11d
     - ilvaite_bcjr on R12's placement with the tree stage of ``8039bb8``
     - GDS, both ECO rounds (the second with the port-clock upsizing), top sign-off ``--release``: SIGNOFF FAIL (slack; clocks and electrical on their pending rows only; levels and record outside ``make signoff``)
     - routed before ECO: flat +11 at SS; after the second round: top -3.1 (``ext_ready`` into ``u_pass_ctrl``), flat -3
     - -8.7 (5 endpoints)
     - routed before ECO: flat +1 at FF; after the second round: top -7.2 at FF (13 scan paths in ``u_fir_i``)
     - 0
     - 0 (drc PASS)
     - partition clocks -4.6, -7.9, -12.2 and +21.4 ps before ECO, -2.4 to +24.3 after (flat check clocks PASS); port skew clk_core 69.9 ps before ECO, 41.2 after (bar 58.8); electrical PASS
     - ``clock_wires.rst``
   * - S11e
     - as S11d, the balance taps' wires split too
     - global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - flat check on the router's estimates: offsets -37.0 to -8.1 ps (FAIL); port skew +72.5 ps
     - ``clock_wires.rst``
   * - S11f
     - as S11d, the port-register balance again on the global routes
     - global route, stopped by GRT-0116 in the incremental routing
     - n/a
     - n/a
     - n/a
     - overflow
     - n/a
     - the second round moved level-2 subtrees and the mean by 18 ps
     - ``clock_wires.rst``
   * - G1
     - ilvaite_bcjr, floorplans with grid variants
     - floorplan, drop estimates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - estimated top drop at the sustained workload 2.24% (run R12's grid) to 1.08% (chosen grid) on VDD
     - ``ir_grid.rst``
   * - G2
     - bcjr_engine, M5 straps 0.216 um
     - GDS, signoff run
     - +12.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 6,655.8 um2 cells; 48.0 mW over the busy window; IR 0.22%; all checks pass but record
     - ``ir_grid.rst``
   * - G3
     - ilvaite_bcjr, new grid, placed partition's views
     - detailed routing, stopped in its second pass
     - n/a
     - n/a
     - n/a
     - 0
     - 8,777 after the first pass
     - M6 18.5% at global routing
     - ``ir_grid.rst``
   * - G4
     - bcjr_engine, run G2's layout at ``2169f9b``
     - signoff run, record written, then with the release bars
     - +12.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks with ``--release``; 48.0 mW over the busy window; IR 0.22%
     - ``ir_grid.rst``
   * - G5
     - ilvaite_bcjr, ``make signoff`` at ``2169f9b`` on run G2's partition
     - detailed routing, stopped in its first pass
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - global routing: setup +3.7 ps, hold -5.0 ps before the ECO stage; M6 18.6%
     - ``ir_grid.rst``
   * - G6
     - ilvaite_bcjr, run G5's global route, ``make top-eco2`` at ``e4c885d`` to ``3878da1``
     - both ECO rounds; sign-off before them (power, ir, electrical, slack) and after them with ``--record``: SIGNOFF FAIL (drc, lvs, slack, clocks, electrical)
     - -16.5
     - -16.5
     - +3.0 (FF)
     - 0
     - 0
     - routed clean in 115 min; 260.1 mW and IR 1.49% (VDD), 1.19% (VSS) over the busy window; 8 pins over their slew limits
     - ``ir_grid.rst``
   * - G7
     - ilvaite_bcjr, run G6's layouts restreamed at ``f400a67`` and ``e582065``
     - drc and lvs of the second round; fourth ECO round started, stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 793 at 90% of the fourth round's first pass
     - lvs PASS once the partition's via cells keep names of their own; drc 128 M4.W.3 markers, from the partition's register-file supply vias
     - ``ir_grid.rst``
   * - G8
     - both levels from an empty build at ``2febb7a`` to ``8911ea0``
     - partition signed off with the release bars; top: global routing twice (M6 reserve 5%, then 25%), detailed routing and the first ECO round; stopped in the second round's detailed routing
     - +12.7 (partition)
     - 0 (partition)
     - +7.1 (FF, partition)
     - 0
     - 0 after the top's detailed routing and first ECO round
     - partition SIGNOFF PASS, 29 checks, figures equal to run G4's; the top's global route at 25% repeats run G5's to the last digit (633,748 um); at 5% hold before repair -396.7 ps
     - ``ir_grid.rst``
   * - G9
     - both levels from an empty build at ``834baed``
     - partition signed off with the release bars; top: detailed routing, the first and second ECO rounds, the fourth round in detailed routing (959 violations after its first pass, 327 at 90% of its second) when the run was stopped
     - +12.7 (partition)
     - 0 (partition)
     - +7.1 (FF, partition)
     - 0
     - 0 after the top's detailed routing and its first and second ECO rounds
     - partition SIGNOFF PASS, 29 checks, run G8's figures; the top repeats runs G5 and G6 to its second round, and the fourth round's edits and hold repair (221 buffers, 462 nets) those of run G7's start
     - ``ir_grid.rst``
   * - G10
     - both levels from an empty build at ``64db7b3``, on another machine of the same size
     - partition signed off with the release bars; top: routed clean to its final report and GDS, stopped at the start of its first ECO round
     - +12.7 (partition)
     - 0 (partition)
     - +7.1 (FF, partition)
     - 0
     - 0 after the top's detailed routing (9,593 after its first pass; runs G6 and G9: 14,487)
     - partition SIGNOFF PASS, 29 checks, run G8's figures after other detailed-routing passes (13,401 after the first); the top's global route repeats run G5's to the last digit; the partition's views committed (``views/bcjr_engine``)
     - ``ir_grid.rst``

2. CI
=====

The following table gives the time of ``.ci/run`` in a fresh clone with an empty home
folder and an empty ``build/``, against the aim of 20 minutes.

=========== ========== ======================= ==================================================
Commit      Time       Result                  Conditions
=========== ========== ======================= ==================================================
``327ea50`` 23.4 min   8 passed, 0 failed      beside run N1's top flow on 8 threads, so not
                                               the machine's time alone
``704b43b`` 22.1 min   8 passed, 0 failed      alone on the machine, 2.1 minutes over the aim
``b77aded`` 14 min     8 passed, 0 failed      alone on the machine, timed to the minute
                                               (15:20 to 15:34 UTC)
``24a7723`` 14.2 min   8 passed, 0 failed      beside run S11d's first ECO round and its
                                               final report (8 threads)
``8679f8e`` 31.1 min   8 passed, 0 failed      alone on the machine but for the bench of
                                               the next commit, 11 minutes over the aim
``2febb7a`` 15.7 min   8 passed, 0 failed      beside the partition's flow on 6 threads, from
                                               its synthesis to its global routing
=========== ========== ======================= ==================================================
