# Ilvaite-BCJR

Ilvaite-BCJR is the faster-than-Nyquist log-MAP detector of a satellite ground-terminal
demodulator, built on ASAP7 for an 850 MHz core clock. It whitens the matched-filter samples of a
QPSK frame of 16,200 coded bits with an 8-tap FIR per rail, buffers two frames in four 256x256
SRAMs, and detects each rail with sliding-window BCJR engines over a 5-tap ISI response. The top
level `ilvaite_bcjr` holds four identical hardened partitions `bcjr_engine`, one quarter-frame
each, which together process four trellis steps a cycle and return 6-bit extrinsics to the LDPC
decoder on every pass. Each partition has four 128x64 two-port register files, so the block has
20 SRAMs.

![Routed top level ilvaite_bcjr (run R1): the four partitions (east), the frame-buffer SRAMs (west) and the pass-through bus across them](doc/img/ilvaite_bcjr_layout.png)

## Status

**Release 1.0** (commit `1218055`, run R3) is the latest release, and **release 1.1 is not
made**. The design is **not signed off**: on the main branch the partition is signed off
and the top is not.

Release 1.0 gives **SIGNOFF PASS** with `--release` at both levels, and its flat timing
check misses setup at SS by 74 ps, on slow edges that long top-level wires bring to the
partitions' inputs (`runs/release.rst`, section 8). The main branch changes it at that
cause: each partition registers every `cfg_` bit that it reads and `mbist_mode` at its edge,
its ports have budgets with stated input transitions, and the top drives each partition's
clock pin from a buffer of its own, through repeaters along the channels (commit
`8039bb8`). Run R12 (commit `a5b3bd8`, `runs/release11.rst`) and run S11d
(`runs/clock_wires.rst`) are the layouts of that work; their figures are in the table
below and in their records. Since then the main branch also has:

- The settings and status crossing (commit `71c91fc`): the receiving side acknowledges its
  first transfer after its own reset without a capture, so a COMMIT acknowledged during a
  core reset applies to the next frame, and no STATUS read after a register-port reset
  returns a snapshot from before it. The bench's `reset_commit` and `status_reset` cases
  fail on the earlier RTL and pass, and `core_copy` sweeps the new copy.
- Power and IR at both levels counted over the sustained workload's busy window
  (`busy_start_ns` to `busy_end_ns`, three back-to-back frames), in which all four engines
  run every cycle.
- A denser grid for that load (`runs/ir_grid.rst`, section 3): the partition's M5 straps
  are 0.216 um wide and the top's M6 straps repeat every 1.35 um.
- ECO rounds that read the SDC after their parasitics, so that the port budgets count from
  the register nearest this layout's mean clock arrival, as sign-off's do; a second round
  that repairs slew and load first (commit `3878da1`); and an incremental global route in
  the ECO stage that goes on past congestion for detailed routing to settle (commit
  `e884739`).

The partition of the main branch is run G10's layout (`runs/ir_grid.rst`, section 12),
built from an empty `build/` at commit `64db7b3`, with the register files' supply vias
redrawn after its ECO stage (`flow/bcjr_engine/regfile_vias.tcl`; run G2's pads broke the
kit's rule M4.W.3, which the partition's sampled drc had not drawn and the top's drc found).
Its views are the committed copy in `views/bcjr_engine`. Its sign-off at that commit gives
**SIGNOFF PASS** with `--release` (29 checks, record 22 of 22), with the recorded figures
of runs G4 and G8 (48.0 mW over the busy window, setup +12.7 ps at SS and hold +7.1 ps at
FF), drop of 0.23% on VDD and VSS (run G8: 0.22%) and port registers within 13.3 ps of the
mean clock arrival at SS (run G8: 14.7 ps). The table below gives run G8's partition.

The top of the main branch is run G6 (`runs/ir_grid.rst`, sections 7 and 8): run G5's
`make signoff` of commit `2169f9b` to global routing, then `make top-eco2` from there. It
routed clean in 115 minutes. Sign-off of that routed top before any ECO round passes
`power` (260.1 mW over the busy window) and `ir` (VDD 1.49%, VSS 1.19%, against the top's
1.6%; with the partition's 0.22%, 2.14% and 1.75% at 1.25 times the workload, against 3%),
and fails `slack` (setup -16.5 ps at SS on one pass-through path) and `electrical` (five
buffer inputs up to 872 ps of slew against 320 ps, on long nets that global routing took
round the north strip, and three partition scan inputs up to 159 ps against 150 ps). The
flat check on it puts the partitions' clocks within 24.0 ps of the top's mean at SS (bar
30 ps) and fails on the same setup path and the same three inputs. After both ECO rounds
the top's full sign-off (`--record`, `runs/ir_grid.rst`, section 8) gives **SIGNOFF FAIL**:
24 checks pass, power and ir among them, and drc (M4 and M5 markers between the west
SRAMs), lvs (one VDD-VSS short with two partition-to-partition nets), slack (hold -0.02 ps
at TT), clocks (`clk_core` port skew 67.3 ps against 58.8) and electrical (the same seven
slew misses, which the second round's repair did not see) fail.

Run G7 (`runs/ir_grid.rst`, section 9) found the causes of the drc and lvs misses: the
flow's stream step merged the partition's via cells into the top's same-named ones, which
gave the M4 and M5 markers and the short (the top now streams a copy of the partition's GDS
whose via cells are named its own, and the second round's layout then passes lvs), and the
partition's register-file supply vias, now redrawn. `make top-eco4` repairs the remaining
slack, clocks and electrical misses with listed edits and a hold repair on sign-off's
extraction of the second round. Runs G8 to G10 (`runs/ir_grid.rst`, sections 10 to 12)
each rebuilt both levels from an empty `build/`, since the build folder of the session
before each was lost. Each repeats the partition's sign-off figures and run G5's global
route of the top to the last digit, whose cells the fourth round's edits name. Runs G8 and
G9 also repeated run G6's detailed routing and first ECO round; run G10, on a machine whose
stages took 1.5 to 2 times as long, routed both levels by other paths (9,593 violations
after the top's first pass, against 14,487, ending clean with run G6's wire length) and was
stopped at the start of the top's first ECO round.
From an empty build the chain to the top's sign-off takes about 7.5 hours on the faster of
these machines and, from run G10's stage times, 10 or more on the slower, longer than a
working session; no run has
reached the fourth round's end. The top's flow now reads the partition's views from a
committed copy (`views/bcjr_engine`, commit `7439e36`), so that it runs to global routing
beside the partition's flow. The top's sign-off of `eco4` has not run. A reserve of 5% in place of 25%
on M6 in global routing, tried for the detours, made the longest of them worse (a clock net
to `u_reader`'s clock gates, 460 ps in place of 164 ps at FF) and was taken out.

The targets are given below for release 1.0, run R12 and the main branch's latest runs.

| Target | Requirement | Release 1.0 (run R3) | Run R12 (commit `a5b3bd8`) | Main branch: partition run G8 (commit `b21575a`, figures equal to run G4's), top run G6 before its ECO rounds |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns | partition +12.7 ps; top +3.2 ps; flat -74 ps (open) | partition +11.4 ps; top +26.3 ps; flat +11 ps | partition +12.7 ps; top -16.5 ps (open); flat -17 ps (open) |
| Hold at SS and FF | no negative slack | partition +7.0 ps; top +6.3 ps; flat +6 ps at FF | partition +9.3 ps; top +8.0 ps; flat -5 ps at FF (open) | partition +7.1 ps; top +3.0 ps; flat +3 ps at FF |
| ACS loop (review R6) | one cycle | met inside the partition's +12.7 ps | met inside the partition's +11.4 ps | met inside the partition's +12.7 ps |
| Port registers' clock arrival | within 5% of the period of the mean arrival | partition 11.8 ps; top 34.4 ps (clk_core) | partition 10.8 ps; top 94.2 ps (clk_core, open), 42.1 ps (clk_pt, of 50.0), 17.2 ps (clk_reg) | partition 14.7 ps; top not measured |
| Partition clocks against the top's mean (flat check) | within 30 ps at SS | not measured | +29.1, +159.6, -15.3 and +61.1 ps (open) | +24.0, +3.1, +15.2 and +13.2 ps |
| Partition input edges (flat check) | within each group's transition | 146 of 392 over (run R10) | 0 of 392 over | 3 of 392 over, scan inputs up to 9.6 ps over (open) |
| Clock slew at TT | at most 60 ps | partition 18.2 ps; top 20.2 ps | partition 21.1 ps; top 25.8 ps | partition 21.5 ps; top not measured |
| Slew against Liberty limits | none over | none over | 2 clock pins over (open) | 8 pins over (open) |
| Pass latency | at most 4,300 cycles | 4,259 | 4,259 | 4,259 |
| Pass-through latency | exactly 2 cycles | 2 | 2 | 2 |
| SLVT share | at most 32% of cells | whole block 2.5% | partition 0.1%, top 14.4%, whole block 2.5% | partition 0.2%, top 15.8%, whole block 2.7% |
| Partition utilization | 54% | 54.8% of the rows | 55.0% of the rows | 55.8% of the rows |
| Outline aspect and die area | top 1.6:1, partition 1.3:1; 97,015 and 14,563 um2 | met | met (same floorplan) | met (same floorplan) |
| Channels between partitions | at most 12 um | 10.824 um | 10.824 um | 10.824 um |
| Static IR drop at 1.25 times the heaviest workload | at most 3% | VDD 1.78%, VSS 1.69% (whole-run average) | VDD 2.11%, VSS 1.57% (whole-run average; open on the busy window) | VDD 2.14%, VSS 1.75% over the busy window |
| Power at the workload | estimate about 200 mW | 174.3 mW (whole-run average) | 174.8 mW (whole-run average) | 260.1 mW over the busy window; partition 48.0 mW |
| Instance count | about 117,000 with 20 SRAMs (estimate) | 243,046 (open) | 244,570 (open) | not counted (open) |
| Scan | full scan, chains in one domain | 4 + 24 chains, flushed | 4 + 24 chains, flushed (partition chains of 646, 646, 646 and 645) | not flushed on this layout |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels; flat check fails | partition PASS; top FAIL (clocks, electrical); flat check fails | partition PASS with `--release`; top FAIL after its ECO rounds (drc, lvs, slack, clocks, electrical) |

Closed on release 1.0: function against the reference model (bench, equivalence, coverage
of 100% of lines and branches and the mutant bars at both levels, and gate-level simulation
of every test from every start, the memory BIST included, on both netlists of both levels);
the second review's cases 2 to 5 (`doc/design_review.rst`, S2 to S5); both levels' sign-off
with `--release`; utilization, outlines and die area; channels; clock arrival at the port
registers and clock slew; pass and pass-through latency; power and IR drop at both levels,
as averaged over the whole workload run (the busy window is open, below); scan flush and
four-state checks; the hand-off views, reports, tables and maps (`make handoff`,
`doc/integration.rst`, which describes release 1.0).

Open, listed in `signoff/pending` with their figures (run R12's rows for the top's
`clocks` and `electrical` checks are removed, since run S11d passes both and signoff fails
a pending row under which nothing fails):

- Flat timing across the hierarchy, on release 1.0 and on run R12, as above; run S11d
  passes it, but is not a release.
- The instance estimate: 244,570 cells over both levels in run R12 (243,046 in release 1.0)
  against the plan's estimate of about 117,000. A partition at 8 trellis states places
  about 2.3 times its planned 25,000 instances, and 16 states would exceed the locked size
  limit.
- signoff's sdc check fails `set_input_transition` at a partition input that meets no pad,
  so the partition's sign-off modes keep a `BUFx4` driving cell, while its flows and every
  view since `9e3b0f4` use the stated transitions (a tool row, `sdc_input_transition`). The
  flat check's bar on each input's edge stands in for signing the partition at those
  transitions.

Also open, and not in `signoff/pending` because no full sign-off of the top has run on the
main branch: the top's sign-off on the new grid, after its ECO rounds (runs G6 to G10,
above).

The RTL is frozen at commit `2d0d706`. Since then it changed only for reasons named in the
commit messages: the settings commit register, the synchronous assertion of every reset and
the register port's reset seen by the settings copy (second review, cases 3 to 5, commit
`3b3ae0e`), a flag that holds the RTL's assertions until the first reset (commit
`00956a9`), after release 1.0 the registered partition edge (commit `00bdf0f`), for
flat timing, and the settings and status crossing's first transfer after a reset of its
receiving side, acknowledged without a capture (commit `71c91fc`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools below.
Release 1.0 and run R12 were built with the versions given.

| Tool | Version |
|---|---|
| `signoff` | 1.6d |
| OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | OpenROAD 26Q2 |
| OpenSTA (`sta`) | 3.1.0 |
| Yosys with `read_slang` | 0.69 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout, and its Python module in `$PYTHON_EXE` | 0.30.8 |
| Python 3 with NumPy (reference model, scan flush, tables and maps) | 3.11.7, NumPy 2.4.6 |

## Test command

    make ci

`.ci/run` installs what this uses and calls it. It runs signoff's lock, design, bench, coverage
and mutant checks at both levels, the partition flow through placement with its floorplan and
scan check, the top's synthesis on the placed partition's views, and `signoff run --early` at
both levels, and ends with a line `ci: N passed, N failed`.

## Sign-off

`make signoff` rebuilds both levels from a clean checkout to GDS, the ECO stages included
(`TOP_LAYOUT=eco4`: the top's two hold rounds, the second of which, on sign-off's
extraction, first repairs slew and load to the Liberty limits and upsizes the clock buffers
of port registers more than 40 ps late, and a fourth round with the listed edits of
`flow/ilvaite_bcjr/eco4_edits.txt` and a hold repair, on sign-off's extraction of the
second; the partition's register-file supply vias are redrawn after its ECO stage), runs `signoff run --release`
(`SIGNOFF_FLAGS`) on the partition, beside the top's flow, and then on the top, and then the project's own checks in `checks/`: flat timing across the hierarchy in
`sta` from both sign-off runs' netlists and parasitics (every mode and both corners, the worst
path of all and the worst through a partition's pins, with the port budgets counted from the
mean clock arrival at the top's own registers, as the Interface document states), the SLVT
share, partition utilization, channel width, a scan flush through every chain of each level's
final netlist, and a four-state simulation of the control outputs after reset. The
partition's flow runs on 6 threads (`ENGINE_CORES`) and the top's on 8 (`TOP_CORES`),
pinned, since routing differs between thread counts; at these counts a rebuild repeats
the top's global route, whose cells the fourth round's edits name (runs G8 to G10). Detailed
routing at these counts repeated between runs G8 and G9, but run G10, on another machine of
the same size, took other paths through it at both levels (`runs/ir_grid.rst`, section 12).
The top's flow reads the partition's views from `views/bcjr_engine`, a committed copy that
`make signoff` compares with the partition's build (`make engine-views-check`). The SDC sets no
clock-path slew limit, so there is no own clock-slew script. Signoff's `clocks` check holds
clock pins to 60 ps at TT. A release is signed with `signoff run --release` at each level.

## Hand-off

`make handoff` writes what chip integration receives into `build/handoff`, from the final
databases of both levels: the top's GDS with its partitions, the partition's GDS, the LEF
abstract and the Liberty views at SS, TT and FF of each level (each view in a session with
one corner, from constraints without driving cells), the scan-inserted netlists, SPEF, the
stand-alone SDC of each mode and corner, the bump map, timing reports of every mode at every
corner of both levels, and the timing and power summary tables. `doc/integration.rst` is
written for the engineer who places the block. The committed summary tables of the release
are in `runs/release.rst`.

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
| `doc/` | specification, interface, integration notes, design review record, layout, power and IR pictures |
| `runs/` | table of flow runs, their records and the recorded sign-off figures |

## Main targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | regenerate the test vectors from the reference model |
| `make bench` | signoff's lock, design and bench checks at the top |
| `make engine-place`, `engine-final`, `engine-eco`, `engine-abstract` | partition flow to placement, to GDS, the ECO on the routed database with the register-file supply vias redrawn (`engine-regfile-vias`, `flow/bcjr_engine/regfile_vias.tcl`), and its views for the top |
| `make engine-views`, `engine-views-check` | copy the partition's views from its build into `views/bcjr_engine`, which the top's flow reads, and compare that committed copy with the build's, byte for byte |
| `make top-place`, `top-final`, `top-eco`, `top-eco2`, `top-bumps`, `top-ir-estimate` | the same for the top, its second hold round on sign-off's parasitics, the bump map, and a static drop estimate of the floorplan's grid at stated powers (`TOP_IR_POWERS`) |
| `make top-eco4` | the fourth round: the listed edits of `flow/ilvaite_bcjr/eco4_edits.txt`, read from sign-off of the second round's layout (run G6), whose cells they name, and a hold repair, on sign-off's extraction of that layout |
| `make top-stream` | streams the variants of `TOP_STREAM_VARIANTS` again, with the partition's GDS whose via cells take names of their own (`flow/common/gds_prefix_vias.py`) |
| `make top-eco3` | a third round with the listed edits of `flow/ilvaite_bcjr/eco3_edits.txt`, written for release 1.0's layout (run R1), whose cells it names, and run at its commit `1218055` (`TOP_LAYOUT=eco3` signs it). It is outside `make signoff` and CI |
| `make checks` | the own sign-off scripts on the latest sign-off runs |
| `make checks-flat-estimate`, `checks-engine-hold-estimate` | the flat check on the top's global route, and partition hold under each sign-off mode on its global route, to judge a run before detailed routing |
| `make signoff` | everything above from a clean checkout, and both sign-off runs; the top's flow runs to global routing beside the partition's, from the committed views, and its detailed routing starts once the partition's flow has ended |
| `make handoff` | the hand-off views of both levels, timing reports of every mode and corner, the summary tables and the power, drop and layout pictures in `build/handoff` (`doc/integration.rst`, section 7) |
| `make pictures` | the pictures of `doc/img` from the latest sign-off runs and layouts |
| `make ci` | the checks run on every landing |

Each `make` first gives every tracked file whose content is unchanged since the last build the
date it had then (`scripts/content_dates.py`, its record kept in `build/`), so that a checkout
laid anew over a kept `build/` reruns only the stages whose inputs' content changed.
