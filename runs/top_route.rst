.. ===========================================================================
.. top_route.rst : clock tree and routing of the top level
.. ===========================================================================

=====================================
Top-level clock tree and routing
=====================================

1. Run T2: top on the partition of run E4
=========================================

Run T2 took the top (commit e12fe65) through placement, the clock tree and global routing
on the views of the repaired partition of run E4 (143.424 x 110.16 um). Placement met setup
at SS with 30,700 cells. The clock tree put the partitions' ``clk_core`` pins at about
400 ps and the top's registers at 540 to 860 ps at SS (placement parasitics), so the
partitions' registers, which their views place 195 to 267 ps behind the pin, meet the top's
at about the same time. Hold repair after the tree then inserted 5,583 buffers::

    [INFO RSZ-0046] Found 2533 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5583 hold buffers.

Global routing had no overflow (M2 25%, M6 19% used) and met setup and hold. Detailed
routing was slow: its first pass took 20 minutes on 6 threads and left 10,135 violations,
most of them end-of-line keep-outs and rechecks on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Recheck              8      0   2123      0   1268      0    265      0     32
    Short                0      2    780     20    191      4     65     10     33
    eolKeepOut           0      0   3000      0    356      0    155      0     30

The run was stopped in its second pass when the partition's outline changed (run E5), since
every result after it would be replaced.

2. Run T3: top on the partition of run E5
=========================================

The top outline was re-derived for the 137.592 x 105.84 um partition (393.984 x 246.24 um).
The bump map is unchanged, because the 50 um array and the M9 strap offsets give the same
8 x 5 bumps and feed points on the smaller die. Before hold repair the tree left these
hold misses at the fast corner, by unit (``FLW-0971`` lines of the clock-tree log)::

    u_pt_west   514     input stage of the pass-through bus
    u_fb_*      931     frame-buffer SRAM data and address pins
    u_reader    286
    u_pass_ctrl  83

The pass-through input column is clocked about 80 ps later than the output column (437
against 358 ps at SS), and its input delays count from the mean of the two, so every input
stage flop misses hold. The SRAM pins need about 50 ps of hold at every corner. Repair
inserted 6,507 hold buffers, 3 per failing endpoint.

Global routing had no overflow (M2 27%, M6 19% used) and met setup and hold after 447 more
hold buffers. Detailed routing on 12 threads ended clean after 30 minutes, about half the
time per pass of run T2. The final report first stopped on the power-only layers::

    [ERROR PSM-0021] Resistance map constains invalid values.

and the GDS merge on the partition's missing layout::

    [ERROR] LEF Cell 'bcjr_engine' has no matching GDS/OAS cell. Cell will be empty.

M8 and M9 now get the extraction rules' resistance before the final report
(``final_report_pre.tcl``), and the top's GDS merge reads the partition's GDS.

3. ECO stage on the top
=======================

The ECO stage repaired 57 slew misses and 161 hold endpoints on the routed top, and its reroute
of 436 nets stopped after the router's passes on a neighbour's pin::

    [ERROR DRT-1231] Pin u_pass_ctrl/bank_isi_i\[0\]\[28\]$_DFFE_PP_/SI does not have access point

A new cell beside it could have taken the only access point of that pin. A second run that also
rerouted the nets of every cell abutting a changed one in its row (1,197 nets)
stopped on the same pin after its first two passes (4,680 and 175 violations), so rerouting the
neighbours' wires is not enough: the pin has no access point with the new cell beside it. The
change was taken back out of the stage, which stays as it made run E5. The next step is padding
around the ECO's new cells in their legalization, which moves only them.
The figures below are from the routed top before the ECO.

4. Sign-off run of T3
=====================

``signoff run signoff/ilvaite_bcjr.toml`` on the routed top (``-D layout=base``) passed 22 checks,
among them DRC, LVS by tracing, routing, grid, placement, equivalence, bench, coverage, mutants
and levels (the partition's run E5 passes), and failed these::

    FAIL  gatesim      fails from seed1, seed3, ones: %Error: window_seq.sv:408: Assertion failed
                       in ilvaite_bcjr_tb.dut.u_u_engine1.u_seq: sample memory read port requested twice
    FAIL  crossings    285 crossings with no [[crossing]] entry
    FAIL  power        power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    FAIL  ir           (the same)
    FAIL  slack        hold/func/FF: -0.005142 ns, pri_llr[17] to u_pass_ctrl/pri_llr_q[17]; 14 of 11268 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk_core: 0.098288 ns (at most 0.0588); 135 of 188 port registers over
    FAIL  electrical   slew/func/SS: 12 pins over; worst u_rst_reg/_5_/A2 1.122 ns (at most 0.32)
    FAIL  record       runs/signoff.csv has no row for ilvaite_bcjr

The crossings are the settings handshake, its held words and the three reset synchronizers;
with ``[[crossing]]`` entries for them the check passes in every mode (a run of that check
alone). The gate simulations fail at the first clock edge (1 ns) from random starts: the
partitions receive the core reset through a register of the top, which holds its random value
for that edge, and the partition's RTL assertions check their state then. The runs that start
from other values pass. The locked power figures then named the register files, which at the top sit
inside the partitions, so signoff ran neither power nor IR at the top, until the limits
dropped that entry. The port skew comes from
the top's tree, which clocks the pass control's prior and extrinsic registers about 100 ps after
the FIR's sample registers.

The figures of run T3 are given in the following table.

=========================== ====================================
Figure                      Run T3, before the ECO
=========================== ====================================
setup slack, SS             +33.0 ps
hold slack, FF              -5.1 ps (14 input-port endpoints)
flat timing (checks/)       setup +13 ps, hold -28 ps at SS, -15 ps at FF, same ports
clock latency, SS           524 ps (clk_core mean), skew 202 ps
clock slew, TT              47.3 ps
cells (placed)              39,205 (26,575 logic)
cell area                   5,072 um2
wire length                 463,320 um
SLVT share                  16.9 % (whole block 2.6 %)
channels                    10.824 um
=========================== ====================================

5. Own checks
=============

``make -k -j 4 checks`` ran on the final databases of runs E5 and T3 (the top before the ECO,
``TOP_SIGNOFF`` and ``TOP_FINAL`` pointed at that run) and gave::

    CHECK partition_channels 10.824 12.0 PASS
    CHECK partition_utilization 54.6 52.0..56.0 PASS
    CHECK slvt_share_bcjr_engine 0.2 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 16.9 32.0 PASS
    CHECK slvt_share_chip 2.6 32.0 PASS
    CHECK flat_timing_slow -0.028 0.000 FAIL
    CHECK flat_timing_fast -0.015 0.000 FAIL
    SCAN FLUSH PASS        (partition, 4 chains; top, 24 chains through the partitions)
    XSTATE PASS

The flat timing misses are hold at the top's input-port registers, the endpoints of signoff's
own hold misses, and setup is +13 ps at SS; no path across a partition boundary misses. The top
power estimate fails to run in this set because it reads the ECO variant, which does not exist
after the ECO's reroute stopped; run on the database before the ECO it gave the figures in
``signoff/pending``.

6. Run T4: reset, grid halo, scan_mode and port registers
==========================================================

Run T4 took the top from synthesis again, on the partition of run E5, with four changes
that answer the misses of run T3.

The partitions' reset is now the AND of the core synchronizer's output and its registered
copy, so it is asserted with the synchronizer and released one cycle later. The bench and
the gate simulation of the synthesized top then passed from every start.

The supply grid's macro halos are 1.08 um, half the rows' halo. In run T3 the rows' halo of
2.16 um ended the row stack 0.024 um inside the grid's halo, so the core straps stopped just
short of the rail on the outer edge of the last row beside each partition and SRAM::

    VSS  M5 152.52 118.237 152.64 123.683     strap in the channel
    row  ROW_455 y=123.93                     last row, its rail at y = 124.2 um
    place8790  VSS M1 167.562 124.200 0.234706 V

That rail reached a strap only along its own M1 and M2 rails, across the channel.

``scan_mode`` is no longer held by case analysis in the flow's SDC, but bounded like
``scan_en``. Under case analysis repair left its net alone, and it reached the three reset
synchronizers' bypass gates with a 1.1 ns slew. A first try bounded it to one core period,
which set a required time of -2,824 ps on the path through the clk_reg reset bypass to
``reg_rdata`` (an output budget of 4 ns), and placement was driven by that path (worst slack
-3.2 ns); the shift period is the bound now.

After the tree, ``balance_port_registers`` (``flow/common/clock_tree.tcl``) measures every
clk_core port register against the mean of all the clock's registers at the slow corner,
drives each branch above late port registers from an earlier level through a buffer of its
own, and puts delay buffers in front of early ones::

    [INFO FLW-0965] round 1: 135 port registers of clk_core later than 30 ps after the mean of 570 ps, under 3 branches, 2 earlier
    [INFO FLW-0966] clkbuf_2_3_0_clk_core_regs now tapped from delaybuf_20_clk_core: port registers under it from +21 to +66 ps before
    [INFO FLW-0965] round 4: 0 port registers of clk_core later than 30 ps after the mean of 546 ps, under 0 branches, 0 earlier
    [INFO FLW-0969] 190 port registers of clk_core from -22 to +21 ps of the mean

A first version that reconnected branches straight to an ancestor's net did not converge:
each move loaded the ancestor with a long wire and made all its other children late. A
hold margin of 20 ps stopped hold repair at the tree (``RSZ-0060`` after 8,206 buffers);
the run kept 10 ps and inserted 6,530 hold buffers. Global routing had no overflow, and
detailed routing on 12 threads ended clean.

The ECO stage now pads each new or resized cell by one site in its legalization. Its
reroute of 322 nets, which stopped on ``DRT-1231`` in run T3, ended clean after four
passes (3,506, 128, 115 and 0 violations).

Sign-off of the routed database before the ECO passed gatesim (every test from every start
on both netlists) and clocks (port skew 37.8 ps at most, against 58.8), which were open
after run T3, and the crossings, DRC and LVS again. These stayed open::

    OPEN  slack        hold/func/FF: -0.003535 ns, u_pass_ctrl/pri_taken[12]$_SDFF_PP0_/QN to u_pass_ctrl/pri_llr_q[11]$_DFF_P_/SI; 6 of 11268 endpoints miss
    OPEN  electrical   slew/func/SS: 12 pins over; worst u_pt_east/out_data[168]$_DFF_P_/D 0.3781 ns (at most 0.32)
    FAIL  levels       bcjr_engine: build/signoff/bcjr_engine/report.json says PASS, but changed since: rtl/top/ilvaite_bcjr.sv

The slew misses are pass-through bits over the east partitions, driven by a BUFx3 from the
vertical channel 150 um away. The partition is tested by the top's bench, so its sign-off
reads the top's RTL too and was run again. The checks ``slack``, ``clocks``,
``electrical`` and ``routing`` on the ECO variant met every limit (a run of those checks
alone, setup +9.8 ps and hold +8.8 ps); they failed only on the pending rows that they had
made stale.

The top power estimate on the database before the ECO read 171 mW, a VDD drop of 4.34% and
a VSS rise of 3.99%, against 33.5% in run T3. The worst nodes were now the partitions' own
supply pins at their centres (30.4 mV), and standard cells in the channels read up to
16 mV, so most of the drop lay in the top grid above M5. Scratch solver runs of signoff's own
IR script on this layout with the grid rebuilt gave the following drops, each with the
feed points of its own straps under the same pads.

======================================================= ============= =============
Grid above M5                                           VDD drop      VSS rise
======================================================= ============= =============
as run T4 (M6, M7 every 10.8 um, M8, M9 1.6 um / 12.5)  4.45 %        4.37 %
M8, M9 2.0 um every 6.25 um                             3.21 %        3.20 %
and M6, M7 every 5.4 um                                 1.60 %        1.79 %
and M7 every 2.7 um                                     1.44 %        1.58 %
and M6 every 2.7 um (M7 5.4 um)                         1.26 %        1.31 %
and M6, M7 every 2.7 um                                 1.12 %        1.13 %
======================================================= ============= =============

2 um is the widest that the technology LEF allows on M8 and M9, and M7 has no width between
0.544 um and its table's end. The last grid went into run T5.

The figures of run T4 are given in the following table.

=========================== ====================================
Figure                      Run T4, before the ECO
=========================== ====================================
setup slack, SS             +74.2 ps
hold slack, FF              -3.5 ps (6 scan-path endpoints)
port skew, clk_core         37.8 ps (at most 58.8)
clock latency, skew         510 ps, 168 ps
clock slew, TT              30.4 ps
cells (placed)              39,473 (26,672 logic)
cell area                   5,103 um2
wire length                 469,414 um
=========================== ====================================

7. Run T5: the top grid for the drop
====================================

Run T5 is run T4 with the new grid above M5, a slew margin of 40% and a hold margin of
15 ps, on the same partition. The bump feed points were written again from the new M9
straps (540 points on VDD and 360 on VSS, three and two straps under each pad). The tree
step balanced the port registers in two rounds::

    [INFO FLW-0965] round 1: 146 port registers of clk_core later than 30 ps after the mean of 553 ps, under 4 branches, 6 earlier
    [INFO FLW-0969] 190 port registers of clk_core from -20 to +25 ps of the mean

Hold repair at the tree inserted 7,702 buffers for 3,208 endpoints, with 40% of the
instances allowed. Global routing had no overflow, with M6 at 13.9% and M7 at 2.5% of their
tracks after the denser straps. Detailed routing on 10 threads took 41 minutes and 30 GB,
against 27 minutes and 21 GB in run T4 (12 threads), and ended clean in its seventh pass.

The top power estimate on this layout passes the top's share of the drop::

    PASS  ir           drop/VDD: 1.1237 % (at most 1.6), 7.87 mV at u_engine2 (166.788, 62.664)
                       drop/VSS: 1.2941 % (at most 1.6), 9.06 mV at wire11515 (240.786, 71.82)
    figures: power_mw=174.54

slack, electrical and clocks on the routed database (a run of those checks alone) met the
limits except one clock pin::

    FAIL  clocks       slew/func/TT: 135.14 ps (at most 60), u_cfg_sync/u_settings_req_sync/meta$_SDFF_PN0_/CLK; 1 of 4959 pins over

That register's clock pin sits on the level-5 net ``clknet_5_28__leaf_clk_core_regs``
beside eight leaf buffers, 90 um from the net's driver in the channel. The ECO stage now
moves such a register to the output of the nearest leaf buffer (``ECO_CLOCK_LEAVES`` at the
top).

A make of the ECO target after the partition's views had been touched rebuilt the top
from synthesis into the same folder up to global routing before it was stopped. Every
database it wrote had the same checksum as the one of run T5 (the ``sha1sum`` column of
the stage logs), and the routed and final databases were not touched.

Sign-off of the routed database of run T5 (``signoff run signoff/ilvaite_bcjr.toml -j 6
-D layout=base --record``) ended::

    SIGNOFF OPEN ilvaite_bcjr (not signed off): 26 passed; open: power, ir, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

Power and ir stopped on the locked register-file entry as before, and clocks holds the one
clock pin above. levels passes, now that the partition has been signed again with the top's
new RTL (SIGNOFF PASS, 27 checks; its recorded figures did not change). The run wrote the top's
figures into ``runs/signoff.csv``.

``make -k -j 4 checks TOP_LAYOUT=base`` on runs E5 and T5 gave::

    CHECK partition_channels 10.824 12.0 PASS
    CHECK partition_utilization 54.6 52.0..56.0 PASS
    CHECK slvt_share_bcjr_engine 0.2 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 16.1 32.0 PASS
    CHECK slvt_share_chip 2.7 32.0 PASS
    SCAN FLUSH PASS
    XSTATE PASS
    PASS  ir           2 of 2 items passed     (the top power estimate)
    CHECK flat_timing_slow -0.008 0.000 FAIL
    CHECK flat_timing_fast -0.009 0.000 FAIL

The flat misses are at the top's ports (the output ``pri_ready`` for setup, the sample and
prior input registers for hold). The flat session sources the top's constraints, whose port
budgets count from the mean clock arrival of all registers, and in a flat netlist that mean
includes the partitions' registers, while signoff takes the top's own registers (+12.7 ps
setup and +2.4 ps hold there). The check was left as it is, and the misses are listed.

The figures of run T5 are given in the following table.

=========================== ====================================
Figure                      Run T5, routed database
=========================== ====================================
setup slack, SS             +12.7 ps (output pri_ready), +33.7 ps at registers
hold slack, FF              +2.4 ps
port skew, clk_core         39.8 ps (at most 58.8)
clock latency, skew         520 ps, 130 ps
clock slew, TT              135.1 ps on one pin (limit 60)
cells (placed)              42,066 (26,672 logic)
cell area                   5,476 um2
wire length                 514,390 um
static drop (estimate)      VDD 1.12 %, VSS 1.29 % at 174.5 mW
=========================== ====================================

8. ECO stage on run T5
======================

The ECO stage with its repairs moved the register above to a leaf net, inserted 163 slew
and 156 hold buffers with one site of padding each, and stopped in its reroute of 658 nets
on another neighbour's pin::

    [INFO FLW-0953] u_cfg_sync/u_settings_req_sync/meta$_SDFF_PN0_ moved from clknet_5_28__leaf_clk_core_regs to clknet_leaf_206_clk_core_regs
    [ERROR DRT-1231] Pin u_writer/word_q\[209\]$_SDFFCE_PN0P_/SI does not have access point

The routed database of run T5 already meets timing and slew at sign-off, so the top's ECO
now runs without repairs (``TOP_ECO_REPAIR`` = 0) and only moves registers onto leaf nets,
which reroutes two nets and adds no cell.

The ECO run without repairs moved the same register, rerouted its two clock nets and ended
clean after five passes of the router over the whole top (126, 92, 91, 2 and 0 violations,
about 40 minutes on 8 threads). Sign-off of the ECO variant
(``-D layout=eco --record``) passed 26 checks, and failed only on the pending row of the one
clock pin, which it had made stale::

    FAIL  clocks       fail pending/*: nothing fails under the pending row ilvaite_bcjr:clocks: remove the row
    SIGNOFF FAIL ilvaite_bcjr (not signed off): 26 passed; failed: clocks; open: power, ir

With the row removed, a run of ``clocks`` alone on the ECO variant passed. The figures of the
ECO variant are those of the routed database except the following.

=========================== ====================================
Figure                      Run T5, ECO variant
=========================== ====================================
setup slack, SS             +12.6 ps
clock slew, TT              21.0 ps
port skew, clk_core         40.0 ps
wire length                 514,403 um
=========================== ====================================

The own checks and the power estimate were run on the routed database before the ECO,
which differs from the ECO variant in those two nets.
