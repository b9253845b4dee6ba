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

![Routed chip, run close3](runs/routed.png)

Routed chip (run `close3`): history macros in the north and south rows,
phase macros in the east column, the logic band between them with the
channelizer next to the ADC pads in the west and the unwrap and framer
between the phase macros next to the output pads in the east.

## Status

Signed off. Run `close3`, `make signoff SIGNOFF_ARGS=--record` in a fresh
clone at eight flow threads, ended `SIGNOFF PASS das_demod: 29 passed`
(not applicable: lock, frozen, levels, faults, record), and every own check
of `make signoff` passed. Its sign-off ran at commit b0720f8. The clone
began at a487ce2 and was moved to 99922df before the ECO and to b0720f8
before the sign-off step; no stage that had run reads a file that these
commits changed, so every stage ran the flow of b0720f8 (`runs/closure.rst`,
The closure run close3). The test command passed 6 of 6 steps in a fresh
clone of b0720f8 with an empty HOME.
Release 1.0 is the design, flow and views of commit b0720f8: `signoff run
signoff/das_demod.toml --release` on `close3`'s build, with the locked
limits compared, ended `SIGNOFF PASS das_demod: 31 passed` (not applicable:
frozen, levels, faults). Commits after b0720f8 change documents and records
only. The release record is `runs/release_1_0.rst`.

RTL freeze is declared at commit 7fa41e6: the RTL and testbench have not
changed since, coverage is 100% of lines and 99.4% of branches, and CI runs
coverage. Later RTL changes need a reason from a report, a review or a
failing test. `signoff/pending` is empty.

Open, with the sign-off passed:

* Size: 73,797 logic cells against the plan's 31,000 (below).
* `adc_clk`'s clock insertion keeps 23 ps to its 3.5 ns limit on `close3`.
* The Pad.fR markers inside the I/O cells stand (below).

## Targets

Figures come from run `close3` (sign-off at commit b0720f8) judged by
`signoff` and by the own checks of `make signoff`, unless the row names
another run.

| target | limit | measured | state |
|---|---|---|---|
| core clock setup, slow corner | 10 ns, 0.3 ns uncertainty, 5% OCV | +0.113 ns (CORDIC, after eight clock skew buffers in the ECO) | met |
| hold, fast corner | 50 ps uncertainty | +0.050 ns in operation, shift and capture | met |
| SPI SCK | 25 MHz asynchronous, 16 ns in, 20 ns out | spi_sck setup +0.90 ns (slow, ECO extraction), spi_miso output slack 11.5 ns; every port budget passes in sign-off | met |
| ADC input and host output budgets | 4.5 ns in, 4.0 ns out | host outputs: setup +2.67 ns (slow), hold +0.12 ns (fast), the flow's clock report after the ECO; every port budget passes in sign-off | met |
| clock insertion delay from the pad | at most 3.5 ns | 3.477 ns latest for `adc_clk` in operation, 3.274 ns for `scan_clk` in shift and capture (slow), own check | met |
| scan shift | 25 MHz, chains balanced | four chains of 1,810/1,810/1,809/1,809 flops, shifted at 25 MHz on the final netlist; port skew 0.38 ns (limit 1.2) | met |
| latency, last sample to first byte | fixed, at most 47 cycles | 43 cycles, spread 0 (RTL and both netlists) | met |
| position rate | one position every 8 cycles | 8 cycles | met |
| core outline | about 1.3:1 at 53% | 2,682.24 x 2,063.88 um (1.30:1), 52.9% | met |
| die area | at most 9,550,000 um2 (the outline of the RTL freeze) | 3,413 x 2,796 um = 9,542,748 um2 | met |
| static IR drop | 1.6% at the workload's power | 0.54% (6.5 mV) at 110.0 mW | met |
| decap | at least 5% of standard-cell area | 5.45% (69,600 um2) | met |
| spare cells | within 150 um of every cell | 142.9 um worst, 128 groups | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no pair closer | met |
| signal routing | Metal1 to Metal5 (own check: `scripts/check_floorplan.tcl` on the final database, failing on a copy with a TopMetal1 wire in `make final-check-faults`) | no signal or clock wire above Metal5 (floorplan and scan check on the final database passed); the 35 ports are bond pads on TopMetal2 | met (own check) |
| GDS | DRC and LVS clean, no antenna violations, density | DRC 0 markers counted (726 Pad.fR inside the I/O cells, see below); LVS 25 of 25; antennas pass | met |
| SRAM pin slew and load | Liberty limits | within every limit (sign-off electrical, 28 of 28 items) | met |
| size | about 31,000 cells | 73,797 logic cells; the sign-off size check passes at its limit of 93,000 | not met: the plan's unit estimates were about half of what the units need at 100 MHz (`runs/synthesis.rst`) |

## Pad exit markers

The kit's main DRC deck reports 726 markers of its recommended rule Pad.fR,
"Min. recommended Metal(n), TopMetal1, TopMetal2 exit length" of 7.00 um
(SG13G2 Layout Rules, section 6.9), on the GDS of runs `gap`, `close2` and `close3`. Every marker lies
inside an I/O cell, 3 to 7 um from the edge where the kit's bond pad abuts
it, because the cell's pad pin is only 3 um deep there. The bond pads sit at
the kit's own offset, and clips of the six pad cells with that bond pad give
the same markers per cell. The sign-off command reads the I/O cells as black
boxes and does not count them. They stand; `runs/pad_rules.rst` gives the
counts per cell and the offsets tried.

## Verification

The testbench `tb/das_demod_tb.sv` checks every output byte against the
bit-exact reference model `model/das_model.py` in twelve runs (3 s together).
Under the sign-off command, bench, coverage (100% of lines, 99.4% of
branches), mutants (28 of 30 and 17 of 20 caught; `doc/verification.rst`
explains the survivors), equivalence and gate-level simulation of the
synthesized and routed netlists pass. The project's own checks
(`doc/verification.rst`, Own layout checks) shift all four scan chains on
the final netlist, run BIST over SPI with the kit's SRAM models and with a
faulty one of our own, check that no output is unknown after reset, and
measure clock insertion, decap share, spare reach and TM2.bR on the final
layout. Each was shown failing on a bad input (`make check-faults`,
`make final-check-faults`).

## Required tools

* `signoff`, the installed sign-off command, which judges every target above.
  Only its SIGNOFF PASS counts as signed off.
* OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
  Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
* Python 3 with numpy for the reference model.

## Test command

    bash .ci/run

It runs the model's self-checks, checks the committed test cases against
their generator, runs lock, design, bench, coverage and mutants under
`signoff`, builds the chip through global placement, and runs
`signoff run --early` and the floorplan and scan check on the placed database
(about 15 minutes).

## Building

    make cases       # test cases from the reference model
    make bench       # lock, design and bench under signoff
    make place       # synthesis through detailed placement
    make groute      # global route and placed timing
    make finish      # clock tree, routing, ECO, GDS with seal ring and fill
    make views       # hand-off views: netlists, LEF, SDC, SPEF, Liberty, doc/pinout.csv, doc/spares.csv
    make signoff     # all of the above, the sign-off command and the own checks

`make signoff` took 2 hours 10 minutes on eight threads (`FLOW_THREADS=8`,
run `close3`): 45 minutes to the ECO, 11 for GDS and views, 70 for the
sign-off command (its DRC) and 4 for the netlist simulations and own checks.

## Hand-off views

`make views` (run by `make signoff`) writes every view from the final
database into `build/flow/base/views/`; `make finish` writes the GDS. Only
the pinout and the spare list are committed, and the sign-off run's
`rebuilt` check holds them to the built ones (close3: 2 of 2).

| view | file | built by |
|---|---|---|
| GDS with seal ring and fill, the one sign-off judges | `build/flow/base/final.gds` | `make finish` |
| netlists without and with supply pins | `das_demod.v`, `das_demod_pg.v` | `make views` |
| LEF abstract (die, bond pads as pins, obstructions) | `das_demod.lef` | `make views` |
| Liberty timing models, each corner in an OpenROAD run of its own | `das_demod_{slow,typ,fast}.lib` | `make views` |
| SPEF at each corner | `das_demod_{slow,typ,fast}.spef` | `make views` |
| SDC of each mode | `das_demod_{func,shift,capture}.sdc` | `make views` |
| pinout, 55 pads in ring order | `pinout.csv`, committed as `doc/pinout.csv` | `make views` |
| spare cells with their tie nets and places | `spares.csv`, committed as `doc/spares.csv` | `make views` |

`doc/integration.rst` describes each view and the metal-only ECO procedure.

## Documents

* `doc/specification.rst`: the chip specification, with the datapath
  arithmetic, schedule, clocking and floorplan.
* `doc/interface.rst`: ports, registers, SPI frame, output record, resets.
* `doc/verification.rst`: the testbench runs, the case files, the mutants,
  the own checks.
* `doc/design_review.rst`: the review of the plan.
* `doc/integration.rst`: notes for the board and the host, and the hand-off
  views.
* `doc/changes.rst`: the changes of each release.
* `runs/`: the run table and the records of the runs that decided something.
