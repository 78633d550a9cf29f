.. ===========================================================================
.. top_signoff.rst : top sign-off after the second review
.. ===========================================================================

=========================================
Top sign-off after the second review
=========================================

1. Power and IR drop at the top
===============================

The locked limits of the top no longer give the register files a power figure. At the
top they lie inside the partitions, each of which counts with the power of its own
sign-off run. ``signoff run signoff/ilvaite_bcjr.toml --only power,ir -D layout=eco`` on
the ECO variant of run C1 then ran both checks::

    PASS  power        5 of 5 items passed, 112 s
            note: each bcjr_engine counts with the 27.63 mW of its own run
    PASS  ir           2 of 2 items passed, 362 s
    figures: power_mw=174.54

The worst drops were 1.12% on VDD at ``u_engine2`` and 1.29% on VSS, against the top's
1.6%. These are the figures that the project's own estimate had given on a scratch
configuration, so that script was removed with the two pending rows.

2. Port reference of the flat check
===================================

The flat check sources the top's constraints in a session that reads the partitions as
netlists. The port budgets counted from the mean clock arrival at every register of the
session, so there the partitions' registers moved the reference, while the top's
sign-off reads the partitions by their timing views and takes the mean of the top's own
registers. The Interface document now states the reference (section 1): the mean arrival
at the top's own registers. ``ports.sdc`` leaves the partitions' registers out of the mean
in every session, which changes nothing where they are macros. The check also reports,
beside the worst path of each mode, the worst path through a partition's pins.

On run C1's sign-off netlists and parasitics (commit ``657668b``) the check gave the
following figures.

============================ ==================== ====================
Figure                       Mean of all          Mean of the top's
                             registers (C1)       registers
============================ ==================== ====================
setup at SS                  -10 ps (pri_ready)   +12 ps (pri_ready)
hold at SS                   -4 ps                +18 ps
hold at FF                   -9 ps                +2 ps
setup across an edge, SS     not reported         +26 ps
hold across an edge, FF      not reported         +17 ps
verdict                      FAIL                 PASS
============================ ==================== ====================

The worst paths are the same endpoints as before, now with the top's sign-off slack.

3. Run T6: the top with the second review's RTL
===============================================

The settings commit register, the synchronous assertion of every reset and the register
port's reset seen by the settings copy (design review record, S3 to S5) changed the top's
RTL, so the top was implemented again from synthesis on the partition of run E5, with the
flow of run T5 and the constraints of commit ``657668b``. The top gained 220 flops (5,184
against 4,964), most of them the committed set. The ECO stage moved one register onto a
leaf net of the clock tree, as in run T5.

========================== ================== ==================
Figure                     Run T5 (C1)        Run T6
========================== ================== ==================
flops after synthesis      4,964              5,184
global-route overflow      0                  0
detailed route             41 min             41 min
wire length                514,403 um         521,521 um
flow's setup slack, SS     +12.6 ps           +7.9 ps
placed cells (signoff)     42,066             41,546
========================== ================== ==================

4. Gate-level simulation after the reset change
===============================================

With every reset asserted at an edge, the flops keep their power-up values for the two or
three edges before the reset acts. The first gate-level runs from random starts then
failed at 1 ns at both levels (0 of 24 items at the partition, which runs the top's RTL
around its netlist; at the top, from seed 2 and from all ones)::

    %Error: pass_ctrl.sv:513: Assertion failed in ilvaite_bcjr_tb.dut.u_pass_ctrl:
            pass_ctrl: pass over a bank that is not full
    %Error: window_seq.sv:393: Assertion failed in ilvaite_bcjr_tb.dut.u_u_engine1.u_seq:
            forward metric word 127 overwritten before it was read

The checks that fired are the RTL's own assertions, which read the power-up values. Each
now waits for a flag that the first edge in reset sets (commit ``00956a9``), and the
gate-level runs then passed 24 of 24 at both levels.

The flag has no load in synthesis, but the synthesized netlists still differ from those
of the RTL before it: the top's by its internal names, the partition's by 14 cells
(62,270 against 62,284). The layouts of runs E5 and T6 were synthesized from the RTL
without the flag. Both sign-off runs below read the committed RTL, and its ``rtl`` check
proved each final netlist equal to it, register by register. A rebuild from the committed
files therefore gives equivalent netlists, but not the databases of runs E5 and T6.

5. Sign-off
===========

The partition, run E5's layout with the committed RTL and bench (``signoff run
signoff/bcjr_engine.toml -j 4``), gave::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS bcjr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of run E5 (setup +6.95 ps at SS, hold +10.1 ps at FF, die area 14,563 um2
against the goal of 14,563). The top's ECO variant of run T6 (``signoff run
signoff/ilvaite_bcjr.toml -j 4 -D layout=eco --record``) gave::

    PASS  crossings    8 of 8 items passed, 324 s
    PASS  power        5 of 5 items passed, 547 s
    PASS  ir           2 of 2 items passed, 900 s
    PASS  clocks       33 of 33 items passed, 1074 s
    PASS  gatesim      24 of 24 items passed, 1468 s
    PASS  mutants      2 of 2 items passed, 2721 s
    PASS  drc          3 of 3 items passed, 2866 s
    SIGNOFF PASS ilvaite_bcjr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first start of that run failed ``crossings``, because the reset entry still named the
synchronizers' second flops, which the raw reset no longer reaches; the entry now names the
first flops only. The figures, recorded in ``runs/signoff.csv``, are given in the following
table.

============================== ==================== ====================
Figure                         Run T5               Run T6
============================== ==================== ====================
setup slack, SS                +12.6 ps             +18.1 ps
hold slack, FF                 +2.4 ps              +2.4 ps
port registers' skew, clk_core 40.0 ps (of 58.8)    28.3 ps (of 58.8)
port registers' skew, clk_pt   not given            36.5 ps (of 50.0)
clock slew, TT                 21.0 ps              24.2 ps
power at the workload          174.5 mW (estimate)  174.2 mW
IR drop, VDD and VSS           1.12%, 1.29%         1.12%, 1.04%
cells over both levels         242,384              243,183
============================== ==================== ====================

6. Own checks
=============

``make -k checks`` parts on the ECO variants of both levels::

    CHECK slvt_share_bcjr_engine 0.2 32.0 PASS
    CHECK slvt_share_ilvaite_bcjr 15.6 32.0 PASS
    CHECK slvt_share_chip 2.6 32.0 PASS
    CHECK partition_utilization 54.6 52.0..56.0 PASS
    CHECK partition_channels 10.824 12.0 PASS
    SCAN FLUSH PASS                       (partition, 4 chains; top, 8 chains)
    XSTATE PASS                           (func and bist)
    CHECK flat_timing_slow 0.001 0.000 PASS
    CHECK flat_timing_fast 0.002 0.000 PASS

The flat check's worst paths in the functional mode are given in the following table.

====== ====== ========== ======== =================================================
Corner Check  Paths      Slack    Endpoint
====== ====== ========== ======== =================================================
SS     setup  all        +1 ps    ``u_engine3/u_alpha_ram2/u_macro/waddr_in[6]``
SS     hold   all        +8 ps    ``u_fir_q/port_q[0]``
SS     hold   boundary   +55 ps   ``u_pass_ctrl/lane_q[2]``
FF     setup  all        +255 ps  ``u_pass_ctrl/ext_mem[2][16]``
FF     hold   all        +2 ps    ``u_fir_q/port_q[2]``
FF     hold   boundary   +21 ps   ``u_pass_ctrl/lane_q[16]``
====== ====== ========== ======== =================================================

The worst setup path crosses into the partition ``u_engine3`` and ends at a register
file's write address. Its +1 ps in the flat session stands against +18.1 ps at the top and
+7.0 ps inside the partition, where each level reads the other by its timing views. It
passes, with the least margin of any path in the block; the path was not traced further
in this run.
