# Ilvaite-BCJR

Ilvaite-BCJR is the faster-than-Nyquist log-MAP detector of a satellite ground-terminal
demodulator, built on ASAP7 for an 850 MHz core clock. It whitens the matched-filter samples of a
QPSK frame of 16,200 coded bits with an 8-tap FIR per rail, buffers two frames in four 256x256
SRAMs, and detects each rail with sliding-window BCJR engines over a 5-tap ISI response. The top
level `ilvaite_bcjr` holds four identical hardened partitions `bcjr_engine`, one quarter-frame
each, which together process four trellis steps a cycle and return 6-bit extrinsics to the LDPC
decoder on every pass. Each partition has four 128x64 two-port register files, so the block has
20 SRAMs.

![Routed top level ilvaite_bcjr (run T5): the four partitions (east), the frame-buffer SRAMs (west) and the pass-through bus across them](doc/img/ilvaite_bcjr_layout.png)

## Status

The design is **not signed off**. The partition `bcjr_engine` gives **SIGNOFF PASS** (run E5,
signed again after the top's RTL change, since the top's bench tests it). The top
`ilvaite_bcjr` (run T5 after its ECO stage, routed to GDS with its four partition instances)
passes every check but two: 26 in its full run, among them timing, electrical, DRC, LVS,
gatesim and levels, and clocks in a run of its own after a stale pending row was removed. Power
and ir stay open in `signoff/pending` as rows whose reason starts with 'tool:', because
signoff stops on a locked power entry for the register files, which lie inside the
partitions; the project's own estimate stands in and meets the top's drop limit. `make
signoff` as one command from a clean checkout of commit `66da177` (run C1, `runs/clean_build.rst`)
rebuilt both levels to GDS in 300 minutes on 8 threads; the partition's final netlist and
views and the top's placed, routed and ECO databases have the same checksums as those of runs E5 and T5, and
both sign-off runs the same figures: the partition gave SIGNOFF PASS, the
top SIGNOFF OPEN (28 passed; open: power, ir), and the own checks all passed but flat timing.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns | partition +7.0 ps; top +12.6 ps (+33.7 ps at registers); flat -10 ps at the output `pri_ready` (own check, see `signoff/pending`) | E5, T5, C1 |
| Hold at SS and FF | no negative slack | partition +10.1 ps; top +2.4 ps at FF; flat -4 ps at SS and -9 ps at FF at the input registers `u_fir_q/port_q[3]` and `u_pass_ctrl/pri_llr_q[0]` (own check) | E5, T5, C1 |
| ACS loop (review R6) | one cycle | met inside the partition's +7.0 ps | E5 |
| Port registers' clock arrival | within 59 ps of the mean (clk_core) | partition 12 ps; top 40.0 ps | E5, T5 |
| Clock slew at TT | at most 60 ps | partition 19.3 ps; top 21.0 ps (135.1 ps on one pin before the ECO stage) | E5, T5 |
| Pass latency | at most 4,300 cycles | 4,259 | bench `+test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `+test=workload` |
| SLVT share | at most 32% of cells | partition 0.2%, top 16.1%, whole block 2.7% | E5, T5 |
| Partition utilization | 54% | 54.6% of the rows (55.4% by signoff, macros included) | E5 |
| Outline aspect | top 1.6:1, partition 1.3:1 | 393.984 x 246.240 um (1.600:1), 137.592 x 105.840 um (1.300:1) | T5, E5 |
| Channels between partitions | at most 12 um | 10.824 um | T5 |
| Static IR drop at 1.25 times the heaviest workload | at most 3% (partition share 0.8%, top share 1.6% at the workload) | partition 0.33%; top VDD 1.12%, VSS 1.29% (estimate, see below) | E5, T5 |
| Power at the workload | estimate about 200 mW | partition 27.6 mW each; whole block 174.5 mW (estimate) | E5, T5 |
| Instance count | about 117,000 with 20 SRAMs (estimate) | 242,384 cells over both levels by signoff's count | T5 |
| Scan | full scan, chains in one domain | partition 4 chains (637, 637, 637, 636) and top 8 chains, all flushed on the final netlists | E5, T5 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top open on power and ir (tool rows), every other check passes | E5, T5 |

Figures of the partition come from its sign-off run of run E5 (recorded in
`runs/signoff.csv`); figures of the top from its sign-off run of the ECO variant of run T5
(recorded in `runs/signoff.csv` by that run), whose only other failure was the `clocks` row
in `signoff/pending` that the ECO had made stale; the row was removed, and a run of `clocks`
alone then passed. The top flow of run T5 is that of commit `13de8d4`, its ECO stage that of
commit `8651cdc`, and the runs used the files of commit `4553e5f`. Run C1 repeated both from
a clean checkout of commit `66da177` with the same figures; the flat figures above are its own
checks' on the top's ECO variant.

Closed: function against the reference model (bench, equivalence, coverage of 100% of lines and
branches and the mutant bars at both levels, and gate-level simulation of every test from every
start, the memory BIST included, on both netlists of both levels); the partition, which gives
SIGNOFF PASS; at the top, timing in every mode and corner, the clock trees (port registers' arrival and
clock slew), electrical limits, crossings, DRC, LVS by tracing, routing, the supply grid and the levels check;
the partition's utilization and both outlines; channels; pass and pass-through latency.

Open, each listed in `signoff/pending` with its figure: the top's power and IR drop, which
signoff does not run because the locked `[power.macro_mw]` entry names the register files, and
at the top they sit inside the partitions (signoff 1.6d still stops there;
`checks/top_power_estimate.py` runs the same checks on a copy of the configuration without that
entry, and reads 174.5 mW, a VDD drop of 1.12% and a VSS rise of 1.29% against 1.6% on the
routed database of run T5); flat timing across the hierarchy, as the own check reports it; and the
instance estimate (the partition is about 2.3 times the planned 25,000 instances at 8 trellis
states; 16 states would exceed the locked size limit).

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
parasitics, the SLVT share, partition utilization, channel width, a scan flush through every
chain of each level's final netlist, a four-state simulation of the control outputs after reset,
and the top's power and drop estimate described above. Both flows run on 8 threads (ENGINE_CORES, TOP_CORES), pinned so that a rerun repeats. The SDC sets no clock-path slew limit, so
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
