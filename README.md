# DAS demodulator chip

`das_demod` is a multi-frequency diversity phase demodulator for distributed
acoustic sensing, taken to a full chip in IHP SG13G2. It takes the 14-bit,
100 MS/s stream of the interrogator's ADC, mixes it with four NCOs, decimates
each I/Q pair by eight in CIC filters, multiplies each position's sample by the
same position of the previous pulse, combines the four frequencies with
programmable gains, takes the angle in a pipelined CORDIC, and accumulates the
phase of each of up to 2,048 positions (8 m each). The host FPGA receives four
bytes per position: the unwrapped phase and a quality byte. Ten SRAM macros
hold the previous pulse's samples and the phase accumulators, and a 55-pad ring
surrounds the core.

`das_demod_f3` is the same chip at three frequencies, for shorter fiber at
lower cost: D = 6 samples per position (6 m), up to 2,048 positions
(12.3 km), eight SRAM macros, the same pinout in a die of 3,166 by 2,607 um.
It is built from the same RTL files with the define `DAS_DEMOD_F3`
(`make ... LEVEL=das_demod_f3`).

![Routed chip, run r12b](runs/routed.png)

Routed chip of release 1.2 (run `r12b`): history macros in the north and
south rows, phase macros in the east column, the logic band between them
with the channelizer next to the ADC pads in the west and the unwrap and
framer between the phase macros next to the output pads in the east. The
routed `das_demod_f3` (run `f3e`) is `runs/routed_f3.png`.

## Status

Release 1.3 holds two levels (`doc/changes.rst`, `runs/release_1_3.rst`).
Every figure below names its run and the commit that the run built.

`das_demod_f3` is signed off by the sign-off command: run `f3e` ended
`SIGNOFF PASS das_demod_f3: 30 passed` with the locked limits compared,
and every own check passed (scan shift, BIST on the netlist with 0xC0 for
the faulty model, four-state reset, floorplan and scan, clock insertion,
decap and spares, TM2.bR). Run `f3e` is the build of a fresh clone of
5d45094 (run `f3r`, the outline fixed from the first full pass `f3a`),
taken on from the routed ECO at commit 2f1296f, which buffers four output
registers' slow clock pins that `f3r`'s first sign-off had failed at
199 ps against 150 ps (`runs/das_demod_f3.rst`). The commits between 5d45094
and d16ce2f, at which it was signed off, change no flow input before the
ECO. Its stuck-at patterns (1,229, 97.96% test coverage) are committed as
`atpg/das_demod_f3.patterns.gz`, graded with no expected value differing
and simulated in parallel with no mismatch; the chain test and 16 patterns passed serially through the pads with the slow and fast SDF (26,987 cycles and 99,356 compares each, no mismatch). Its release run
on the same build, `signoff run signoff/das_demod_f3.toml --release`, ended
`SIGNOFF PASS das_demod_f3: 31 passed` with the record compared
(`runs/release_1_3.rst`).

`das_demod` is release 1.2's design. Its synthesized netlist at the head
equals run `r12b`'s but for source-location attributes, and `make signoff`
checks that (`make synth-check`). Its flow at the head was not run again
from a clean checkout in release 1.3, so its layout, views and patterns
are release 1.2's, signed off as below.

Release 1.2 is signed off: run `r12b`, a fresh clone of 8e8772f, `make
signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`, ended `SIGNOFF PASS
das_demod: 30 passed` with the locked limits compared and every own check
passing, and its release run `SIGNOFF PASS das_demod: 31 passed`
(`runs/release_1_2.rst`). Its test views (a chain test and 1,368 stuck-at
patterns, 98.02% test coverage of 540,706 cell-pin faults, committed as
`atpg/das_demod.patterns.gz`, and the BIST procedure of `doc/test.rst`)
were signed off from a clean checkout in run `r12t`: a fresh clone of
2673947 rebuilt the netlist with the checksum that the patterns carry, and
its `make signoff` graded them (98.02%, no expected value differing) and
passed the parallel simulation of every pattern and the serial runs
through the pads with the slow and fast SDF (32,621 cycles and 120,880
compares each, no mismatch, 81,800 SDF cells matched). The sign-off
command inside that run was killed by the out-of-memory killer beside
other runs and ended `SIGNOFF PASS das_demod: 30 passed` when run again
alone on the same build (`runs/atpg.rst`).

Releases 1.1 (run `rel11`, commit bc59c98) and 1.0 (run `close3`, commit
b0720f8) rebuild with `make signoff` in a checkout of their commits. Against
today's locked files `signoff lock` fails at both, since the locked files
have changed since.

Open:

* `das_demod_f3` was not signed off by one uninterrupted clean-checkout
  `make signoff-das_demod_f3`: its flow ran in a fresh clone, its ECO was
  run again in that clone after a fix, and the sign-off command, the own
  checks and the pattern checks were run as separate steps on that build
  (`runs/release_1_3.rst`). A clean-checkout `make signoff` of both levels
  has not been run.
* `das_demod` was not rebuilt at the head by a clean-checkout `make
  signoff`; only its synthesis was compared.
* The ATPG engine writes AU where its own simulation found a fault possibly
  detected and SAT then gave up on it (683 faults of `das_demod` that would
  read PT); the coverage is the same (review row T7).
* Size: 71,898 logic cells for `das_demod` and 61,569 for
  `das_demod_f3` against the plan's 31,000 and 25,900; the sign-off size
  checks pass.
* The Pad.fR markers inside the I/O cells stand (below).
* Production test: 148 and 147 faults not detected (SAT aborted at 20,000
  conflicts, most in the CORDIC) and 28 and 30 possibly detected; the SRAM
  wrappers' logic reaches 46.71% and 45.93%, since nothing observes the
  macros' inputs or controls their outputs in test mode; no delay-fault
  patterns.

## Targets of das_demod

Release 1.1 figures come from run `rel11` (sign-off at commit bc59c98) and
release 1.2 figures from run `r12b` (sign-off at commit 8e8772f), judged
by `signoff` and by the own checks of `make signoff`. Release 1.0's
figures are release 1.1's but for the spare cells (every cell within
142.9 um of one of 128 groups) and the clock insertion (3.477 ns and
3.274 ns), in `runs/release_1_0.rst`.

| target | limit | release 1.1 (`rel11`) | release 1.2 (`r12b`) | state |
|---|---|---|---|---|
| power at the workload, typical corner | at most 97.0 mW (release 1.2 goal) | 109.9 mW | 84.9 mW | met (goal) |
| core clock setup, slow corner | 10 ns, 0.3 ns uncertainty, 5% OCV; +0.10 ns margin (release 1.2 goal) | +0.113 ns | +0.177 ns | met (goal) |
| hold, fast corner | 50 ps uncertainty | +0.050 ns, every mode | +0.050 ns, every mode | met |
| SPI SCK | 25 MHz asynchronous, 16 ns in, 20 ns out | every port budget passes | every port budget passes | met |
| ADC input and host output budgets | 4.5 ns in, 4.0 ns out | every port budget passes | every port budget passes | met |
| clock insertion delay from the pad | at most 3.5 ns; 3.2 ns for release 1.2 (own check) | 3.479 ns `adc_clk`, 3.276 ns `scan_clk` | 2.739 ns `adc_clk`, 2.728 ns `scan_clk`, 2.017 ns `spi_sck` | met (own check) |
| scan shift | 25 MHz, chains balanced, every flop on a chain | 1,810/1,810/1,809/1,809 flops, `STATUS.faded` off the chains; port skew 0.38 ns | 4 x 1,810 flops, every flop on a chain; port skew 0.27 ns | met |
| latency, last sample to first byte | fixed, at most 47 cycles | 43 cycles, spread 0 | 43 cycles, spread 0 | met |
| position rate | one position every 8 cycles | 8 cycles | 8 cycles | met |
| core outline | about 1.3:1 at 53%; 51% to 55% in release 1.2 | 2,682.24 x 2,063.88 um (1.30:1), 52.9% | the same outline, 52.3% | met |
| die area and pinout | at most 9,550,000 um2; release 1.1's pinout | 9,542,748 um2 | the same die; `doc/pinout.csv` rebuilt equal | met |
| static IR drop | 1.6% at the workload's power | 0.54% (6.5 mV) at 109.9 mW | 0.43% (5.1 mV) at 84.9 mW | met |
| decap | at least 5% of standard-cell area | 5.45% | 5.45% | met |
| spare cells | within 150 um of every cell | 1,046 cells beyond 150 um of the 124 unused groups, 231.4 um worst | 128 groups, 142.2 um worst | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no pair closer | no pair closer | met |
| signal routing | Metal1 to Metal5 (own floorplan check) | no wire above Metal5 | no wire above Metal5 | met (own check) |
| GDS | DRC and LVS clean, no antenna violations, density | DRC 0 counted (726 Pad.fR in I/O cells), LVS 25 of 25, antennas pass | DRC 0 counted (the same 726 Pad.fR), LVS 25 of 25, antennas pass | met |
| stuck-at test coverage of the cell pins (own check) | at least 95%, uncollapsed | not measured | 98.02% (run `a3`, graded again by `make patterns-check`) | met (own check) |
| size | about 31,000 cells | 74,265 logic cells | 71,898 logic cells | not met (`runs/synthesis.rst`); the sign-off size check passes |

## Targets of das_demod_f3

Figures from run `f3e` (the build of a fresh clone of 5d45094 taken on from the routed ECO at commit 2f1296f, signed off at commit d16ce2f), judged by `signoff` and by the own
checks, with `das_demod`'s release 1.2 figures (run `r12b`) beside them.

| target | limit | `das_demod` (`r12b`) | `das_demod_f3` (`f3e`) | state |
|---|---|---|---|---|
| power at the workload, typical corner | at most 97.0 mW (goal) | 84.9 mW | 79.6 mW | met (goal) |
| core clock setup, slow corner | 10 ns, 0.3 ns uncertainty, 5% OCV; +0.10 ns margin (goal) | +0.177 ns | +0.204 ns | met (goal) |
| hold, fast corner | 50 ps uncertainty | +0.050 ns | +0.054 ns | met |
| SPI SCK, ADC and host port budgets | 25 MHz asynchronous, 16/20 ns; 4.5 ns in, 4.0 ns out | every budget passes | every port budget passes | met |
| clock insertion delay from the pad | at most 3.5 ns; 3.2 ns (own check) | 2.739 ns | 2.726 ns `adc_clk`, 2.725 ns `scan_clk` | met (own check) |
| clock pin slew | 150 ps (sign-off) | 107 ps | 103 ps | met |
| scan shift | 25 MHz, four balanced chains from `adc_data[3:0]` to `out_data[3:0]`, every flop on one | 4 x 1,810 | 1,497/1,496/1,496/1,496, every flop on a chain (scan shift simulation passes); port skew 0.42 ns | met |
| latency, last sample to first byte | fixed, at most 47 cycles | 43, spread 0 | 41, spread 0 | met |
| position rate | one position every D cycles | 8 cycles | 6 cycles | met |
| core outline | 1.3:1 at 53%, 51% to 55% (own check) | 2,682.24 x 2,063.88 um, 52.3% | 2,436.00 x 1,874.88 um (1.30:1), 53.0% | met (own check) |
| die area and pinout | goal from the first pass: at most 8,260,000 um2; `das_demod`'s pads, edges and order | 9,542,748 um2 | 8,253,762 um2; `doc/pinout_f3.csv` rebuilt equal | met (goal) |
| static IR drop | 1.6% at the workload's power | 0.43% | 0.37% | met |
| decap | at least 5% of standard-cell area | 5.45% | 5.45% | met (own check) |
| spare cells | within 150 um of every cell | 142.2 um worst | 142.0 um worst | met (own check) |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no pair closer | no pair closer | met (own check) |
| signal routing | Metal1 to Metal5 (own floorplan check) | no wire above Metal5 | no wire above Metal5 | met (own check) |
| GDS | DRC and LVS clean, no antenna violations, density | DRC 0 counted, LVS 25 of 25 | DRC 0 counted (the same 726 Pad.fR in I/O cells), LVS 24 of 24, antennas pass | met |
| stuck-at test coverage (own check) | at least 95%, uncollapsed | 98.02% | 97.96% (run `a7`, 459,158 faults, 1,229 patterns) | met (own check) |
| pattern simulations on the final netlist | every pattern in parallel; chain test and 16 patterns serially at the slow and fast corners | pass (`r12t`) | pass: 1,229 patterns in parallel; serial 26,987 cycles at each corner, 0 mismatches | met (own check) |
| BIST on the netlist | STATUS 0x4, BIST_FAIL 0; faulty model BIST_FAIL 0xC0 | 0x300 with the faulty model | pass, 0xC0 with the faulty model, 10,244 busy cycles; fails with 0x300 expected | met (own check) |
| size | about 25,900 cells (twice: 52,000; check at 1.5 times) | 71,898 logic cells | 61,569 logic cells | not met; the sign-off size check passes |

## Pad exit markers

The kit's main DRC deck reports 726 markers of its recommended rule Pad.fR,
"Min. recommended Metal(n), TopMetal1, TopMetal2 exit length" of 7.00 um
(SG13G2 Layout Rules, section 6.9), on the GDS of runs `gap`, `close2`,
`close3`, `rel11` and r12b. Every marker lies inside an I/O cell, 3 to 7 um
from the edge where the kit's bond pad abuts it, because the cell's pad pin
is only 3 um deep there. The bond pads sit at the kit's own offset, and
clips of the six pad cells with that bond pad give the same markers per
cell. The sign-off command reads the I/O cells as black boxes and does not
count them. They stand; `runs/pad_rules.rst` gives the counts per cell and
the offsets tried.

## Verification

The testbench (`tb/das_demod_tb.sv`) checks every output byte against the
bit-exact reference model `model/das_model.py` in twelve runs, with the
`faded` case and the `STATUS.faded` checks of release 1.1. The same bench
runs `das_demod_f3` with `NUM_FREQ` 3 from a define and the F = 3 cases in
`tests/cases/f3/`, among them a full-scale case for the record scaling. Under the
sign-off command, bench, coverage, mutants, equivalence of the final netlist
with the synthesized one and with the RTL, and gate-level simulation of the
synthesized and routed netlists pass (`doc/verification.rst`). The project's
own checks shift all four scan chains on the final netlist, run BIST over
SPI with the kit's SRAM models and with a faulty one of our own, check that
no output is unknown after reset, and measure clock insertion, decap share,
spare reach and TM2.bR on the final layout. Each was shown failing on a bad
input (`make check-faults`, `make final-check-faults`); the insertion check
at its new 3.2 ns limit also fails on release 1.1's final database. The
ATPG engine's classes were checked in Icarus on a sample of 450 faults a
level (`make atpg-sample`, `runs/atpg.rst`).

## Required tools

* `signoff`, the installed sign-off command, which judges every target above.
  Only its SIGNOFF PASS counts as signed off.
* OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
  Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
* Python 3 with numpy for the reference model.
* g++ and CaDiCaL (Debian package `libcadical-dev`) for the ATPG engine.

## Test command

    bash .ci/run

It installs what it uses (make, git, python3, g++, libcadical-dev, numpy),
runs the model's self-checks, checks the committed test cases of both
levels against their generator, and compiles the ATPG engine. Then, for
`das_demod` and for `das_demod_f3` in turn, it runs lock, design, bench,
coverage and mutants under `signoff`, builds the chip through global
placement, and runs `signoff run --early` and the floorplan and scan check
on the placed database. It leaves out the layout after placement, the
sign-off of the routed chips, `make atpg`, `make patterns-check` and the
fault sample, which need the final netlist of the full flow and take
longer than CI's time. In a fresh clone of 99003c2 with an empty HOME it
passed 11 of 11 steps in 820 s, four to eight threads.

## Building

Every target builds `das_demod` unless `LEVEL=das_demod_f3` is given. Each
level builds in its own folder (`build/` and `build/das_demod_f3/`) with
its own thread count (8 and 6), so the two can run side by side.

    make cases         # test cases of both levels from the reference model
    make bench         # lock, design and bench under signoff
    make function      # lock, design, bench, coverage and mutants
    make place         # synthesis through detailed placement
    make groute        # global route and placed timing
    make finish        # clock tree, routing, routed ECO, GDS
    make views         # hand-off views
    make signoff-das_demod     # one level: all of the above, the sign-off command,
    make signoff-das_demod_f3  #   the own checks and the pattern checks
    make signoff       # both levels, one after the other
    make atpg          # fault list, patterns and coverage of the final netlist
    make patterns-check  # grade and simulate the committed patterns (run by make signoff)
    make atpg-sample   # Icarus fault simulation of a sample of the graded faults
    make synth-check   # das_demod's synthesized netlist against release 1.2's

`make signoff` of run `r12b` took 2 hours 24 minutes on eight threads, beside other
runs: 61 minutes to the final database and views, 79 for
the sign-off command (most of it DRC), and 4 for the netlist
simulations and the own layout checks. `make patterns-check` adds about
2 hours 40 minutes: 6 minutes for the grade, 5 for the parallel simulation
and 2.6 hours for the two serial runs with SDF, which run side by side on
one thread each (Icarus, about three cycles a second on this netlist). In
`make signoff-level` it now runs beside the sign-off command. For
`das_demod_f3` the flow took 84 minutes on six threads beside other runs
(run `f3r`), its sign-off command 64 minutes (run `f3e`, most of it DRC), and its serial runs about 2 hours.
`make atpg-sample` took 43 minutes with four simulations side by side on
`das_demod_f3` (run `s2`).

## Hand-off views

`make views` (run by `make signoff`) writes every view from the final
database into `build/flow/base/views/`, and `make finish` writes the GDS.
Only the pinout and the spare list are committed, and the sign-off run's
`rebuilt` check holds them to the built ones.

| view | file in `build/flow/base/` | built by |
|---|---|---|
| GDS with seal ring and fill, the one sign-off judges | `final.gds` | `make finish` |
| netlists without and with supply pins | `views/das_demod.v`, `views/das_demod_pg.v` | `make views` |
| LEF abstract (die, bond pads as pins, obstructions) | `views/das_demod.lef` | `make views` |
| Liberty timing models, each corner in an OpenROAD run of its own | `views/das_demod_{slow,typ,fast}.lib` | `make views` |
| SPEF at each corner | `views/das_demod_{slow,typ,fast}.spef` | `make views` |
| SDC of each mode | `views/das_demod_{func,shift,capture}.sdc` | `make views` |
| pinout, 55 pads in ring order (unchanged since release 1.0) | `views/pinout.csv`, committed as `doc/pinout.csv` | `make views` |
| spare cells with their nets and places | `views/spares.csv`, committed as `doc/spares.csv` | `make views` |
| chain test and stuck-at patterns with expected responses | committed as `atpg/das_demod.patterns.gz`; new ones in `build/atpg/run/` | `make atpg` |
| fault list and coverage report | `build/atpg/run/faults.txt`, `build/atpg/run/coverage.txt` | `make atpg` |

`das_demod_f3`'s views are built the same way with `LEVEL=das_demod_f3`
into `build/das_demod_f3/flow/base/`, named `das_demod_f3*` in place of
`das_demod*`, with the pinout and spare list committed as
`doc/pinout_f3.csv` and `doc/spares_f3.csv` and the patterns as
`atpg/das_demod_f3.patterns.gz`.

`doc/integration.rst` describes each view, the power for the board, the
three-frequency part for the host and the metal-only ECO procedure as
release 1.1 carried it out.

## Documents

* `doc/specification.rst`: the chip specification, with the datapath
  arithmetic, schedule, clocking and floorplan.
* `doc/interface.rst`: ports, registers, SPI frame, output record, resets.
* `doc/verification.rst`: the testbench runs, the case files, the mutants,
  the own checks.
* `doc/design_review.rst`: the review of the plan.
* `doc/integration.rst`: notes for the board and the host, and the hand-off
  views.
* `doc/test.rst`: the test specification, with the scan and BIST procedures,
  the pattern file and the fault coverage.
* `doc/changes.rst`: the changes of each release.
* `runs/`: the run table and the records of the runs that decided something;
  `runs/release_1_3.rst` and `runs/das_demod_f3.rst` for release 1.3.
