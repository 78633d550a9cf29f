# Ilvaite-BCJR

Ilvaite-BCJR is the faster-than-Nyquist log-MAP detector of a satellite ground-terminal
demodulator, built on ASAP7 for an 850 MHz core clock. It whitens the matched-filter samples of a
QPSK frame of 16,200 coded bits with an 8-tap FIR per rail, buffers two frames in four 256x256
SRAMs, and detects each rail with sliding-window BCJR engines over a 5-tap ISI response. The top
level `ilvaite_bcjr` holds four identical hardened partitions `bcjr_engine`, one quarter-frame
each, which together process four trellis steps a cycle and return 6-bit extrinsics to the LDPC
decoder on every pass. Each partition has four 128x64 two-port register files, so the block has
20 SRAMs.

![Routed top level ilvaite_bcjr (run T6): the four partitions (east), the frame-buffer SRAMs (west) and the pass-through bus across them](doc/img/ilvaite_bcjr_layout.png)

## Status

The design is **signed off at both levels**. The partition `bcjr_engine` (run E5) and the top
`ilvaite_bcjr` (run T6 after its ECO stage, routed to GDS with its four partition instances)
each give **SIGNOFF PASS**, with 29 checks, among them timing in every mode and corner,
clocks, electrical, crossings, power, IR drop, DRC, LVS by tracing, gatesim, mutants,
levels and the die-area goals. The project's own checks pass too, flat timing across the
hierarchy included. The one open item is the plan's instance estimate (`signoff/pending`).
The figures below come from commit `00956a9` and the records in `runs/`
(`runs/top_signoff.rst` for run T6).

The RTL is frozen at commit `2d0d706`. Since then it changed only for reasons named in the
commit messages: the settings commit register, the synchronous assertion of every reset and
the register port's reset seen by the settings copy (second review, cases 3 to 5, commit
`3b3ae0e`), and a flag that holds the RTL's assertions until the first reset (gate-level
runs from random starts, commit `00956a9`). The layouts of runs E5 and T6 were synthesized
before that flag. Both sign-off runs read the committed RTL, and signoff's `rtl` check proves
each final netlist equal to it, but a rebuild gives equivalent netlists with other internal
names (and 14 fewer partition cells), not the databases of runs E5 and T6. Run C1
(`runs/clean_build.rst`, commit `66da177`) showed that `make signoff` from a clean checkout
repeats its databases exactly on 8 threads. A rebuild of the final RTL from a clean clone
(run C2, `runs/clean_build.rst`) gave a partition with SIGNOFF PASS (setup +12.7 ps, hold
+7.0 ps), but a top that misses hold at FF by 2.4 ps on three scan inputs, which its ECO stage
(register moves only) does not repair. So `make signoff` from a clean checkout does not yet
reproduce a closed top.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns | partition +7.0 ps; top +18.1 ps; flat +1 ps on a path into `u_engine3` to its register file's write address (own check) | E5, T6 |
| Hold at SS and FF | no negative slack | partition +10.1 ps; top +2.4 ps at FF; flat +8 ps at SS and +2 ps at FF at the input registers `u_fir_q/port_q`, +21 ps across a partition's edge (own check) | E5, T6 |
| ACS loop (review R6) | one cycle | met inside the partition's +7.0 ps | E5 |
| Port registers' clock arrival | within 5% of the period of the mean arrival | partition 12 ps; top 28.3 ps (clk_core, of 58.8), 36.5 ps (clk_pt, of 50.0) | E5, T6 |
| Clock slew at TT | at most 60 ps | partition 19.3 ps; top 24.2 ps | E5, T6 |
| Pass latency | at most 4,300 cycles | 4,259 | bench `+test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `+test=workload` |
| SLVT share | at most 32% of cells | partition 0.2%, top 15.6%, whole block 2.6% | E5, T6 |
| Partition utilization | 54% | 54.6% of the rows (55.4% by signoff, macros included) | E5 |
| Outline aspect and die area | top 1.6:1, partition 1.3:1; die-area goals 97,015 and 14,563 um2 | 393.984 x 246.240 um (1.600:1, 97,015 um2), 137.592 x 105.840 um (1.300:1, 14,563 um2) | T6, E5 |
| Channels between partitions | at most 12 um | 10.824 um | T6 |
| Static IR drop at 1.25 times the heaviest workload | at most 3% (partition share 0.8%, top share 1.6% at the workload) | partition 0.33%; top VDD 1.12%, VSS 1.04% | E5, T6 |
| Power at the workload | estimate about 200 mW | partition 27.6 mW each; whole block 174.2 mW | E5, T6 |
| Instance count | about 117,000 with 20 SRAMs (estimate) | 243,183 cells over both levels by signoff's count | T6 |
| Scan | full scan, chains in one domain | partition 4 chains (637, 637, 637, 636) and top 8 chains, all flushed on the final netlists | E5, T6 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels | E5, T6 |

Figures of the partition come from its sign-off run of run E5 (recorded in
`runs/signoff.csv`), signed again with the committed RTL and bench; figures of the top from
its sign-off run of the ECO variant of run T6, made with `--record`. The flat figures are the
own check's on both sign-off runs' netlists and parasitics.

Closed: function against the reference model (bench, equivalence, coverage of 100% of lines
and branches and the mutant bars at both levels, and gate-level simulation of every test from
every start, the memory BIST included, on both netlists of both levels); the second review's
cases 2 to 5 (`doc/design_review.rst`, S2 to S5); both levels' sign-off; flat timing;
utilization, outlines and die area; channels; pass and pass-through latency; power and IR
drop.

Open, listed in `signoff/pending` with its figure: the instance estimate (the partition is
about 2.3 times the planned 25,000 instances at 8 trellis states; 16 states would exceed the
locked size limit). Open and not in `signoff/pending`, because the signed layout of run T6
passes the check: a rebuild of the top from a clean checkout (run C2) misses hold at FF by
2.4 ps on three scan inputs (`u_pass_ctrl/lane_q`), and needs a hold-repair round in the top's
ECO stage.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`); OpenSTA (`sta`); Yosys with
`read_slang`; Verilator 5; Icarus Verilog 12 or later; KLayout; and Python 3 with NumPy for the
reference model, the scan flush and the power maps.

## Test command

    make ci

`.ci/run` installs what this uses and calls it. It runs signoff's lock, design, bench, coverage
and mutant checks at both levels, the partition flow through placement with its floorplan and
scan check, the top's synthesis on the placed partition's views, and `signoff run --early` at
both levels, and ends with a line `ci: N passed, N failed`.

## Sign-off

`make signoff` rebuilds both levels from a clean checkout to GDS, the partition's ECO stage
included and the top's when `TOP_LAYOUT=eco`, runs `signoff run` on the partition and then on
the top, and then the project's own checks in
`checks/`: flat timing across the hierarchy in `sta` from both sign-off runs' netlists and
parasitics (every mode and both corners, the worst path of all and the worst through a
partition's pins, with the port budgets counted from the mean clock arrival at the top's own
registers, as the Interface document states), the SLVT share, partition utilization, channel
width, a scan flush through every chain of each level's final netlist, and a four-state
simulation of the control outputs after reset. Both flows run on 8 threads (ENGINE_CORES, TOP_CORES), pinned so that a rerun repeats. The SDC sets no clock-path slew limit, so
there is no own clock-slew script; signoff's `clocks` check holds clock pins to 60 ps at TT.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` the partition, `top/` the top level, `models/` the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/` | generated test vectors and unit benches |
| `flow/` | per-level flow scripts and constraints (`sdc/func.sdc`, `shift.sdc`, `bist.sdc`), the ECO stage and the bump map |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review record, layout, power and IR pictures |
| `runs/` | table of flow runs, their records and the recorded sign-off figures |

## Main targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | regenerate the test vectors from the reference model |
| `make bench` | signoff's lock, design and bench checks at the top |
| `make engine-place`, `engine-final`, `engine-eco`, `engine-abstract` | partition flow to placement, to GDS, the ECO on the routed database, and its views for the top |
| `make top-place`, `top-final`, `top-eco`, `top-bumps` | the same for the top, and the bump map |
| `make checks` | the own sign-off scripts on the latest sign-off runs |
| `make signoff` | everything above from a clean checkout, and both sign-off runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the top, the partition's views and the bump map in `build/handoff` |
| `make ci` | the checks run on every landing |

Each `make` first gives every tracked file whose content is unchanged since the last build the
date it had then (`scripts/content_dates.py`, its record kept in `build/`), so that a checkout
laid anew over a kept `build/` reruns only the stages whose inputs' content changed.
