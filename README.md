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

**The main branch is past release 1.0, and release 1.1 is not yet made.** Commits `00bdf0f`
to `327ea50` prepare it by closing flat timing at its cause: each partition registers every
`cfg_` bit that it reads and `mbist_mode` at its edge; its ports have budgets by group with
stated input transitions, which its implementation and every view use (specification,
section 6.1); the top drives each partition's clock pin from a buffer of its own after the
tree is built (section 7.4); and the flat check also fails on an input edge over its
group's transition and on a partition clock edge over 60 ps or an offset over 30 ps at SS.
The bench passes with the change (17 of 17 runs) and the mutant bars hold at both levels.

Its implementation (`runs/edge.rst`) has reached these points, none of them from the
release commit:

- The partition routes clean in 40 minutes since its recursion room is sized to its cells
  (`4fb5b6b`; run R11, a `make signoff` from a fresh clone of `2d4879c`). Its sign-off
  passed 28 checks and failed on hold alone, 72 endpoints behind its inputs by up to
  11.7 ps at FF, because its hold was repaired against the stated slow edges while
  sign-off drives every input through a `BUFx4`. Every input now also takes a fastest
  edge of 10 ps (`6519b9e`). On run P2's global route with that change, the new check
  `make checks-engine-hold-estimate` finds no hold miss under sign-off's functional and
  BIST modes (+9.6 ps at FF), where it reproduces R11's misses within 1.1 ps. Routed,
  P2's partition gives **SIGNOFF PASS** with `--release` (29 checks, setup +13.0 ps, hold
  +10.1 ps), from a clone of `6519b9e`, not from a release commit and without the
  port-buffer placement below.
- At the top, setup repair no longer removes buffers (`ca7184e`), which had left
  `rst_core_n` with 800 ps edges. R11's top routed clean in 68 minutes. On it, before any
  ECO round, the flat check with sign-off's extraction at both levels puts every partition
  clock within 49.2 ps at its first cells and within 18.2 ps of the top's mean (bars 60
  and 30), and fails on two things: `rst_core_n` 12 ps short of setup at `u_engine1`'s
  clock gate, and three partition inputs over their transitions (113 to 163 ps against
  100 and 150). Two of those edges grow inside the partition, whose input buffer for that
  pin placement left 55 um from it; port buffers now go beside their pins (`c7f2660`,
  at most 3.4 um in run P3's placement, not yet routed). A second aim of the clock taps on the
  global router's estimates (`ca7184e`, `7bc33f5`) is removed again (`2df5adc`), since
  those estimates were up to 50 ps off the routed result, and `u_engine1`, whose tap it
  strengthened, came the earliest. R11's first ECO round was stopped for memory
  beside P2's partition route, so its top has no sign-off.
- The top of the change has no `SIGNOFF PASS`, no signed-off flat check and no hand-off
  views yet, and the figures below are release 1.0's.

On release 1.0's layout the extended check fails on the clock of `u_engine1` (283 ps at
global route), on an offset of 59 ps at `u_engine3` and on 146 input edges (run R10).

**Release 1.0** is commit `1218055`. Its figures come from run R3 (`runs/release.rst`,
section 8): `make signoff` and then `make handoff` in a fresh clone of that commit with an
empty `build/`, which rebuilt both levels, both hold rounds of the top (variants eco and
eco2) and the hand-off views, and signed both levels off with `--release`. It repeated the
partition's netlist and views of the earlier release run R1, and the top's databases up to
its signed layout, byte for byte.

The design is **not signed off**, because the project's flat timing check fails. Both
levels give **SIGNOFF PASS** with `--release`: the partition with 29 checks, and the top,
after its second hold round (variant eco2), with 30. On that layout the flat check misses
setup at SS by 74 ps into a partition. Every other own check passes.

After the release, the top's third ECO round (`make top-eco3`, variant eco3, commit
`c0105bd`; run F1, `runs/flat_eco.rst`) applies listed edits to the four partition inputs
that flat timing showed to miss. On its layout the top gives **SIGNOFF PASS** with
`--release` too, and the flat check misses by 3.8 ps, on one input. The release keeps the
second round's layout as its signed layout (`TOP_LAYOUT` = eco2), since the third round
has neither been rebuilt from a clean checkout nor handed off, and does not close flat
timing either.

| Target | Requirement | Measured (run R3, whose figures equal run R1's) |
|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns | partition +12.7 ps; top +3.2 ps; flat -74 ps into `u_engine3` (open, below, own check); after the third ECO round (run F1) top +12.5 ps, flat -3.8 ps |
| Hold at SS and FF | no negative slack | partition +7.0 ps; top +6.3 ps at FF; flat +6 ps at FF, +30 ps at SS (own check) |
| ACS loop (review R6) | one cycle | met inside the partition's +12.7 ps |
| Port registers' clock arrival | within 5% of the period of the mean arrival | partition 11.8 ps; top 34.4 ps (clk_core, of 58.8), 46.2 ps (clk_pt, of 50.0), 8.0 ps (clk_reg, of 500) |
| Clock slew at TT | at most 60 ps | partition 18.2 ps; top 20.2 ps |
| Pass latency | at most 4,300 cycles | 4,259 (bench `+test=workload`) |
| Pass-through latency | exactly 2 cycles | 2 (bench `+test=workload`) |
| SLVT share | at most 32% of cells | partition 0.2%, top 15.3%, whole block 2.5% |
| Partition utilization | 54% | 54.8% of the rows (55.5% by signoff, macros included) |
| Outline aspect and die area | top 1.6:1, partition 1.3:1; die-area goals 97,015 and 14,563 um2 | 393.984 x 246.240 um (1.600:1, 97,015 um2), 137.592 x 105.840 um (1.300:1, 14,563 um2) |
| Channels between partitions | at most 12 um | 10.824 um |
| Static IR drop at 1.25 times the heaviest workload | at most 3% | added over both levels at 1.25 times: VDD 1.78%, VSS 1.69% (partition 0.25% and 0.19%, top 1.17% and 1.16% at the workload, against shares of 0.8% and 1.6%) |
| Power at the workload | estimate about 200 mW | partition 27.6 mW each; whole block 174.3 mW (SRAM power estimated) |
| Instance count | about 117,000 with 20 SRAMs (estimate) | 243,046 cells over both levels by signoff's count |
| Scan | full scan, chains in one domain | partition 4 chains (637, 637, 637, 636), top 24 chains (16 through the partitions), all flushed on the final netlists |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels with `--release` (runs R1 and R3); not signed off, since the flat check fails |

Closed: function against the reference model (bench, equivalence, coverage of 100% of lines
and branches and the mutant bars at both levels, and gate-level simulation of every test from
every start, the memory BIST included, on both netlists of both levels); the second review's
cases 2 to 5 (`doc/design_review.rst`, S2 to S5); both levels' sign-off with `--release`; utilization, outlines and die
area; channels; clock arrival at the port registers and clock slew; pass and pass-through
latency; power and IR drop at both levels; scan flush and four-state checks; the hand-off
views, reports, tables and maps (`make handoff`, `doc/integration.rst`).

Open, listed in `signoff/pending` with their figures:

- Flat timing across the hierarchy: setup -74 ps at SS into
  `u_engine3/u_bm_table/y_table[141]` from `u_pass_ctrl/eng_isi_q[16]` on the released
  layout (runs R1 and R3), and -3.8 ps into a register file of `u_engine3` from `bist_mode`
  after the third ECO round (run F1). Long top-level wires bring slow edges to the partitions'
  inputs, and the partition's timing views give each input one setup and hold figure at a
  sharp edge, so neither the top's repairs nor its sign-off see the delay that a slow edge
  adds inside the partition. Four attempts missed it: a slew repair in the top's ECO stage on
  extracted parasitics (-97 ps on a reset path), the same on placement estimates (2,168 hold
  buffers), a 100 ps limit at the partition inputs in the top's flow (836 hold endpoints and
  congestion at global routing; `runs/release.rst`, sections 2 and 3), and listed edits on
  the four failing inputs (`runs/flat_eco.rst`), which took three of them to +22 ps and more.
  The last miss is on `u_engine3/mbist_mode`: the register file behind it is clocked 137 ps
  before the top's `bist_mode` register, and the top's part of the path runs over about
  320 um of wire. Moving that register's clock up the tree would gain about 64 ps, but its
  scan output has only 37.8 ps of hold at FF, so that move needs a hold repair with it.
- The instance estimate: 243,046 cells over both levels against the plan's estimate of about
  117,000 (a partition at 8 trellis states places about 2.3 times its planned 25,000
  instances; 16 states would exceed the locked size limit).

In release 1.0 the partition's timing views that the top's flow and sign-off read are
written from constraints that drive every data input through a `BUFx4`, which the timing
model counts into the input's arcs: hold at the partition's inputs reads 2 to 6 ps better
at FF than in views without it. From `9e3b0f4` on, the flows' and the hand-off's views are
written from one set of constraints with the stated input transitions and no driving cell.
The partition's sign-off constraints keep the `BUFx4`, because signoff accepts no other
model at an input that meets no pad (its sdc check fails on `set_input_transition` there),
so the flat check's edge bar stands in for signing the partition at its stated
transitions. This stands open as a tool row (`sdc_input_transition`) in `signoff/pending`.

On release 1.0, the flat check's listing of the partition inputs (run F1) showed two more
weaknesses, which the extended check now fails. The clock inputs of `u_engine1` and `u_engine3` are driven from the west
edge of the partition rows over about 150 um, and reach their first clock cells with edges
of 230 and 130 ps at SS, against 47 and 59 ps at the other two partitions; the partitions'
views assume a sharp clock edge, and the flat check, which sees the slow edges, passes.
And 34 data inputs still see edges above 300 ps (807 ps at most, `u_engine1/smp_data[1]`),
each with more than 59 ps of flat setup slack.

The RTL is frozen at commit `2d0d706`. Since then it changed only for reasons named in the
commit messages: the settings commit register, the synchronous assertion of every reset and
the register port's reset seen by the settings copy (second review, cases 3 to 5, commit
`3b3ae0e`), and a flag that holds the RTL's assertions until the first reset (commit
`00956a9`), and after release 1.0 the registered partition edge (commit `00bdf0f`), for
flat timing. Earlier signed layouts (runs E5 and T6, `runs/top_signoff.rst`) were synthesized
before that flag.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools below.
Release 1.0 was built with the versions given.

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
(`TOP_LAYOUT=eco2`: the top's two hold rounds), runs `signoff run --release`
(`SIGNOFF_FLAGS`) on the partition, beside the top's flow, and then on the top, and then the project's own checks in `checks/`: flat timing across the hierarchy in
`sta` from both sign-off runs' netlists and parasitics (every mode and both corners, the worst
path of all and the worst through a partition's pins, with the port budgets counted from the
mean clock arrival at the top's own registers, as the Interface document states), the SLVT
share, partition utilization, channel width, a scan flush through every chain of each level's
final netlist, and a four-state simulation of the control outputs after reset. Both flows run
on 8 threads (`ENGINE_CORES`, `TOP_CORES`), pinned so that a rerun repeats. The SDC sets no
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
| `make engine-place`, `engine-final`, `engine-eco`, `engine-abstract` | partition flow to placement, to GDS, the ECO on the routed database, and its views for the top |
| `make top-place`, `top-final`, `top-eco`, `top-eco2`, `top-eco3`, `top-bumps` | the same for the top, its second hold round on sign-off's parasitics, its third round with the listed edits of `flow/ilvaite_bcjr/eco3_edits.txt` (not part of release 1.0; `TOP_LAYOUT=eco3` signs it), and the bump map |
| `make checks` | the own sign-off scripts on the latest sign-off runs |
| `make signoff` | everything above from a clean checkout, and both sign-off runs |
| `make handoff` | the hand-off views of both levels, timing reports of every mode and corner, the summary tables and the power, drop and layout pictures in `build/handoff` (`doc/integration.rst`, section 7) |
| `make pictures` | the pictures of `doc/img` from the latest sign-off runs and layouts |
| `make ci` | the checks run on every landing |

Each `make` first gives every tracked file whose content is unchanged since the last build the
date it had then (`scripts/content_dates.py`, its record kept in `build/`), so that a checkout
laid anew over a kept `build/` reruns only the stages whose inputs' content changed.
