# Ilvaite-BCJR

Ilvaite-BCJR is the faster-than-Nyquist log-MAP detector of a satellite ground-terminal
demodulator, built on ASAP7 for an 850 MHz core clock. It whitens the matched-filter samples of a
QPSK frame of 16,200 coded bits with an 8-tap FIR per rail, buffers two frames in four 256x256
SRAMs, and detects each rail with sliding-window BCJR engines over a 5-tap ISI response. The top
level `ilvaite_bcjr` holds four identical hardened partitions `bcjr_engine`, one quarter-frame
each, which together process four trellis steps a cycle and return 6-bit extrinsics to the LDPC
decoder on every pass. Each partition has four 128x64 two-port register files, so the block has
20 SRAMs.

![Routed top level ilvaite_bcjr (run T3): the pass-through bus in light blue on M6 over the four partitions (east) and the frame-buffer SRAMs (west)](doc/img/ilvaite_bcjr_layout.png)

## Status

The design is **not signed off**. The partition `bcjr_engine` gives **SIGNOFF PASS** (run E5).
The top `ilvaite_bcjr` is routed to GDS with its four partition instances (run T3) and its
`signoff run` ends in FAIL on seven checks, listed below and in `signoff/pending`. The ECO stage
of the top (`make top-eco`) repaired its slew and hold misses but its reroute stopped on a pin
without access point (DRT-1231, `runs/top_route.rst`), so the top's figures are those of its
routed database before the ECO. `make signoff` as one command
from a clean checkout has not been run; every stage it calls was run on its own, as listed in
`runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns | partition +7.0 ps; top +33.0 ps; flat +13 ps | E5, T3 |
| Hold at SS and FF | no negative slack | partition +10.1 ps; top -5.1 ps on 14 input-port endpoints at FF; flat -28 ps at SS on the same ports | E5, T3 |
| ACS loop (review R6) | one cycle | met inside the partition's +7.0 ps | E5 |
| Port registers' clock arrival | within 59 ps of the mean (clk_core) | partition 12 ps; top 98 ps | E5, T3 |
| Clock slew at TT | at most 60 ps | partition 19.3 ps; top 47.3 ps | E5, T3 |
| Pass latency | at most 4,300 cycles | 4,259 | bench `+test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `+test=workload` |
| SLVT share | at most 32% of cells | partition 0.2%, top 16.9%, whole block 2.6% | E5, T3 |
| Partition utilization | 54% | 54.6% of the rows (55.4% by signoff, macros included) | E5 |
| Outline aspect | top 1.6:1, partition 1.3:1 | 393.984 x 246.240 um (1.600:1), 137.592 x 105.840 um (1.300:1) | T3, E5 |
| Channels between partitions | at most 12 um | 10.824 um | T3 |
| Static IR drop at 1.25 times the heaviest workload | at most 3% (partition share 0.8%, top share 1.6% at the workload) | partition 0.33%; top VDD 4.34% and VSS 33.5% (estimate, see below) | E5, T3 |
| Power at the workload | estimate about 200 mW | partition 27.6 mW each; whole block 171 mW (estimate) | E5, T3 |
| Instance count | about 117,000 with 20 SRAMs (estimate) | about 267,000 placed: 4 x 56,806 + 39,205 | E5, T3 |
| Scan | full scan, chains in one domain | partition 4 chains (637, 637, 637, 636) and top 8 chains, all flushed on the final netlists | E5, T3 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top FAIL | E5, T3 |

Figures of the partition come from its sign-off run of run E5 (commit `d8bc4ea`, recorded in
`runs/signoff.csv`); figures of the top from its sign-off run of run T3 (the top flow of commit `d8bc4ea` on the partition of run E5, before the ECO stage; crossings from a run of that check after the entries of commit `2e32085`).

Closed: function against the reference model (bench, equivalence, coverage of 100% of lines and
branches and the mutant bars at both levels, and gate-level simulation of every run, the memory
BIST included, on both netlists of the partition); the partition, which gives SIGNOFF PASS; the
partition's utilization and both outlines; channels; the SLVT share; clock-domain crossings; pass
and pass-through latency; DRC, LVS by tracing, routing and the supply grid at both levels.

Open, each listed in `signoff/pending` with its figure: top-level gate simulation from random starts (assertions in the partition's RTL fire before the registered core reset reaches it), the top's power and IR drop (signoff stops on a locked `[power.macro_mw]` entry for the register files, which lie inside the partitions; `checks/top_power_estimate.py` stands in and runs the same command on a copy of the configuration without that entry, which reads 171 mW and a VSS rise of 33.5% in the rows of the channel between the partition rows and of the south strip, whose rails reach no strap of the top's grid, so the top's grid needs straps there), the skew of the top's clk_core port registers, hold at 14 input ports, slew on the clk_reg reset synchronizer's input net, the recorded figures of the top, and the instance estimate (the partition is about 2.3 times the planned 25,000 instances at 8 trellis states; 16 states would exceed the locked size limit).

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

`make signoff` rebuilds both levels from a clean checkout to GDS, the ECO stage included, runs
`signoff run` on the partition and then on the top, and then the project's own checks in
`checks/`: flat timing across the hierarchy in `sta` from both sign-off runs' netlists and
parasitics, the SLVT share, partition utilization, channel width, a scan flush through every
chain of each level's final netlist, a four-state simulation of the control outputs after reset,
and the top's power and drop estimate described above. It takes about three hours on 10 to 12 threads. The SDC sets no clock-path slew limit, so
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
