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
framer between the phase macros next to the output pads in the east.

## Status

Release 1.3 adds the level `das_demod_f3` (`doc/changes.rst`). Its state at
this commit, with the figures of the runs in `runs/das_demod_f3.rst`:

* `das_demod_f3` was built from a fresh clone (run `f3r`, outline fixed
  from the first full pass `f3a`) and its routed ECO was run again after a
  clock slew fix (commit 2f1296f). Its sign-off run on that build is the
  one recorded in `runs/release_1_3.rst`, which says whether it passed.
  Until it does, `das_demod_f3` is not signed off.
* `das_demod` is release 1.2's design. Its synthesized netlist at the head
  equals release 1.2's but for source-location attributes (`make
  synth-check`); its flow at the head was not rebuilt from a clean checkout
  in release 1.3.
* Release 1.2's test views were built again by `make signoff` in a fresh
  clone of 2673947 (run `r12t`), whose netlist came out with the checksum
  that the committed patterns carry; `runs/atpg.rst` gives its verdicts.

Release 1.2 is signed off. It has release 1.1's function, pinout and die,
built again on all layers, with clock gates on the registers after the
decimation and the register block, a new clock tree and a routed ECO for
setup (`doc/changes.rst`). It is the design, flow and views of commit
8e8772f. Run `r12b`: a fresh clone of 8e8772f ran `make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`, which built the chip from synthesis
to GDS and views, ran the sign-off command and then the own checks. The
sign-off command ended `SIGNOFF PASS das_demod: 30 passed`, with the locked limits compared, and
every own check passed. `signoff run signoff/das_demod.toml --release` on
the same build ended `SIGNOFF PASS das_demod: 31 passed`. The release record is
`runs/release_1_2.rst`, and the power record `runs/power.rst`. The test
command passed 6 of 6 steps in fresh clones of 2e80689 and 637aa3b with an
empty HOME, and 7 of 7 (with the ATPG engine's build) in fresh clones of
ecc3968 and 1c4b52c.

Release 1.1 (`STATUS.faded` by a metal-only ECO, run `rel11`) is the design,
flow and views of commit bc59c98, and release 1.0 (run `close3`) those of
commit b0720f8. Run `make signoff` in a checkout of either commit to
rebuild it. Against today's locked files, `signoff lock` fails at both
commits (run in checkouts beside the locked files): at b0720f8 on
`tb/das_demod_tb.sv` and the three `faded` case files, which that release
did not have, and at bc59c98 on `tb/das_demod_tb.sv` alone, since that
commit's `tb/` holds release 1.0's bench and `eco/tb.patch` makes release
1.1's from it.

The production test of release 1.2 is in `doc/test.rst`: a chain test, 1,368
stuck-at scan patterns with a test coverage of 98.02% of the 540,706
stuck-at faults of the final netlist's cell pins (target 95%), and the memory
BIST procedure. The patterns were made on release 1.2's final netlist (run
`a3`, `runs/atpg.rst`) and are committed as `atpg/das_demod.patterns.gz`.
They are test views of release 1.2: its design, layout and other views did
not change. On release 1.2's final netlist every pattern passed the
parallel simulation (1,368 patterns, no mismatch), and the chain test and the
first 16 patterns passed serially through the pads with the SDF of the slow
and the fast corner (32,621 cycles each, no mismatch); the grade and these simulations were run
with the project's scripts on run `r12b`'s netlist view, not by a
clean-checkout `make signoff` (`doc/verification.rst`, Production test
checks). The BIST netlist check now runs the tester procedure exactly.

Open:

* Size: 71,898 logic cells in release 1.2's sign-off against the plan's
  31,000 (`runs/synthesis.rst`); the sign-off size check passes.
* The Pad.fR markers inside the I/O cells stand (below).
* Production test: 148 faults not detected (SAT aborted at 20,000
  conflicts, 126 of them in the CORDIC) and 28 possibly detected; the SRAM
  wrappers' logic reaches 46.71%, since nothing observes the macros' inputs
  or controls their outputs in test mode; no delay-fault patterns. A
  clean-checkout `make signoff` with `make patterns-check` in it has not
  been run; its parts ran on run `r12b`'s netlist and database (above).

## Targets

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
`faded` case and the `STATUS.faded` checks of release 1.1. Under the
sign-off command, bench, coverage, mutants, equivalence of the final netlist
with the synthesized one and with the RTL, and gate-level simulation of the
synthesized and routed netlists pass (`doc/verification.rst`). The project's
own checks shift all four scan chains on the final netlist, run BIST over
SPI with the kit's SRAM models and with a faulty one of our own, check that
no output is unknown after reset, and measure clock insertion, decap share,
spare reach and TM2.bR on the final layout. Each was shown failing on a bad
input (`make check-faults`, `make final-check-faults`); the insertion check
at its new 3.2 ns limit also fails on release 1.1's final database.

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
runs the model's self-checks, checks the committed test cases against their
generator, compiles the ATPG engine, runs lock, design, bench, coverage and
mutants under `signoff`, builds the chip through global placement, and runs
`signoff run --early` and the floorplan and scan check on the placed
database. It leaves out `make atpg` and `make patterns-check`, which need
the final netlist of the full flow and take longer than CI's time.

## Building

    make cases         # test cases from the reference model
    make bench         # lock, design and bench under signoff
    make function      # lock, design, bench, coverage and mutants
    make place         # synthesis through detailed placement
    make groute        # global route and placed timing
    make finish        # clock tree, routing, routed ECO, GDS
    make views         # hand-off views
    make signoff       # all of the above, the sign-off command and the own checks
    make atpg          # fault list, patterns and coverage of the final netlist
    make patterns-check  # grade and simulate the committed patterns (run by make signoff)

`make signoff` of run `r12b` took 2 hours 24 minutes on eight threads, beside other
runs: 61 minutes to the final database and views, 79 for
the sign-off command (most of it DRC), and 4 for the netlist
simulations and the own layout checks. `make patterns-check`, which
`make signoff` now runs last, adds about 2 hours 40 minutes: 6 minutes for the
grade, 5 for the parallel simulation and 2.6 hours for the two serial runs
with SDF, which run side by side on one thread each (Icarus, about three
cycles a second on this netlist).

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

`doc/integration.rst` describes each view, the power for the board and the
metal-only ECO procedure as release 1.1 carried it out.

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
* `runs/`: the run table and the records of the runs that decided something.
