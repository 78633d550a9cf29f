# Ilvaite-BCJR

Ilvaite-BCJR is the faster-than-Nyquist log-MAP detector of a satellite ground-terminal
demodulator, built on ASAP7 for an 850 MHz core clock. It whitens the matched-filter samples of a
QPSK frame of 16,200 coded bits with an 8-tap FIR per rail, buffers two frames in four 256x256
SRAMs, and detects each rail with sliding-window BCJR engines over a 5-tap ISI response. The top
level `ilvaite_bcjr` holds four identical hardened partitions `bcjr_engine`, one quarter-frame
each, which together process four trellis steps a cycle and return 6-bit extrinsics to the LDPC
decoder on every pass. Each partition has four 128x64 two-port register files, so the block has
20 SRAMs.

![Placed top level: partitions and SRAMs dark grey, FIRs green, frame reader purple, pass control yellow, pass-through stages orange](doc/img/ilvaite_bcjr_place.png)

## Status

The design is **not signed off**. The RTL, the reference model, the testbench and both levels'
placement exist at full size; clock trees, routing, the power grid analysis and a full `signoff
run` have not been done yet. Figures below come from the runs named in `runs/`; E3 and the bench
figures were made on commit `970644d`, T1 on the same RTL and top flow with the partition's
placed views of run E2.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns | partition WNS +5.4 ps, top clk_core +105.9 ps, placed with ideal clocks | E3, T1 |
| ACS loop (review R6) | one cycle | +88.4 ps slack on the worst of the three loops, placed | E3 |
| Pass latency | at most 4,300 cycles | 4,259 | bench `+test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | bench `+test=workload` |
| SLVT share | at most 32% of cells | partition 0.0% (2 cells), top 21.3%, placed | E3, T1 |
| Partition utilization | 54% | outline sized for 54%; 50.1% after placement | E3 |
| Outline aspect | top 1.6:1, partition 1.3:1 | 407.808 x 254.880 um (1.6:1), 143.424 x 110.160 um (1.302:1) | T1, E3 |
| Channels between partitions | at most 12 um | 10.8 um | T1 |
| Hold at SS and FF | no negative slack | not run (no clock tree yet) | |
| Static IR drop at 1.25 times the heaviest workload | at most 3% | not run | |
| Instance count | about 117,000 with 20 SRAMs (estimate) | about 254,000 placed: 4 x 55,769 + 30,720 | E3, T1 |
| Sign-off | SIGNOFF PASS at both levels | not run in full | |

Closed: function against the reference model (signoff's lock, design, bench and mutant checks
pass at both levels on the current RTL; coverage passed at the top on commit `8ca0d9a` and at the
partition on `50e65f8`), and placement of both levels at the real clocks.
Open: the instance estimate (the partition is about 2.2 times the planned 25,000 instances at 8
trellis states; 16 states would exceed the locked size limit), and everything from the clock tree
on, listed in `signoff/pending` once a full sign-off run has been made.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`); Yosys with `read_slang`; Verilator
5; Icarus Verilog 12 or later; KLayout; and Python 3 with NumPy for the reference model.

## Test command

    make ci

`.ci/run` installs what this uses and calls it. It runs signoff's lock, design, bench and mutant
checks at both levels, the partition flow through placement with its floorplan and scan check,
the top's synthesis, and `signoff run --early` at both levels, and ends with a line
`ci: N passed, N failed`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` the partition, `top/` the top level, `models/` the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/` | generated test vectors and unit benches |
| `flow/` | per-level flow scripts and constraints (`sdc/func.sdc`, `shift.sdc`, `bist.sdc`) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review record |
| `runs/` | table of flow runs and their records |

## Main targets

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make cases` | regenerate the test vectors from the reference model |
| `make bench` | signoff's lock, design and bench checks at the top |
| `make engine-place`, `make engine-abstract` | partition flow through placement, and its views for the top |
| `make top-place` | top-level flow through placement |
| `make ci` | the checks run on every landing |
