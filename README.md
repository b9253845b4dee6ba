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

![Routed chip, run gap](runs/routed.png)

Routed chip (run `gap`): history macros in the north and south rows, phase
macros in the east column, the logic band between them with the channelizer
next to the ADC pads in the west and the unwrap and framer between the phase
macros next to the output pads in the east.

## Status

Not signed off. RTL freeze is declared at commit 7fa41e6: the RTL and
testbench have not changed since, coverage is 100% of lines and 99.4% of
branches, and CI runs coverage. Later RTL changes need a reason from a
report, a review or a failing test.

`make signoff` ran from a clean checkout (run `rel1`, `runs/release.rst`):
every function, logic and timing target passed in every mode at the slow,
typical and fast corners, with LVS, IR drop and antennas clean. The flow at
the head of `main` adds the finished fill, the history macros spaced apart
and an ECO that repeats until the rerouted database meets timing. Its last
full sign-off is run `gap` (DRC, LVS, IR, electrical and parasitics pass;
its one-round ECO missed timing), and on run `gap4`, the head's ECO on
`gap`'s detailed route, the sign-off command's timing group and the own
layout checks pass. No single run has given SIGNOFF PASS: the head's flow
still needs one full `make signoff`. `signoff/pending` is empty: the
locked limits no longer hold a routing limit (it counted the bond-pad ports
on TopMetal2), and the own floorplan check measures signal routing on Metal1
to Metal5.

## Targets

Figures come from run `rel1` (`make signoff` in a clean checkout, RTL
7fa41e6, flow of commit 596cf69) judged by `signoff`, unless the row names
another run.

| target | limit | measured | state |
|---|---|---|---|
| core clock setup, slow corner | 10 ns, 0.3 ns uncertainty, 5% OCV | +0.048 ns; `gap4` +0.030 ns (CORDIC) | met |
| hold, fast corner | 50 ps uncertainty | +0.066 ns in operation, +0.008 ns in shift and capture; `gap4` +0.050 ns in every mode | met |
| SPI SCK | 25 MHz asynchronous, 16 ns in, 20 ns out | spi_sck setup +0.47 ns (slow), hold +0.16 ns (fast) | met |
| ADC input and host output budgets | 4.5 ns in, 4.0 ns out | host outputs: setup +2.46 ns, hold +0.22 ns at the fast corner | met |
| clock insertion delay from the pad | at most 3.5 ns | 3.26 ns latest (func, slow), 3.20 ns (test modes); `gap4` 3.36 ns (test modes, slow) | met |
| scan shift | 25 MHz, chains balanced | four chains of 1,810/1,810/1,809/1,809 flops, shifted on the final netlist; port skew in the test modes 0.63 ns (limit 1.2) | met |
| latency, last sample to first byte | fixed, at most 47 cycles | 43 cycles, spread 0 (RTL and both netlists) | met |
| position rate | one position every 8 cycles | 8 cycles | met |
| core outline | about 1.3:1 at 53% | 2,682.24 x 2,063.88 um (1.30:1), 52.7% | met |
| die area | at most 9,550,000 um2 (the outline of the RTL freeze) | 3,413 x 2,796 um = 9,542,748 um2 | met |
| static IR drop | 1.6% at the workload's power | 0.55% (110 mW workload) | met |
| decap | at least 5% of standard-cell area | 5.44% (68,991 um2) | met |
| spare cells | within 150 um of every cell | 141.9 um worst, 130 groups | met |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no pair closer | met |
| signal routing | Metal1 to Metal5 (own check: `scripts/check_floorplan.tcl` on the final database, failing on a copy with a TopMetal1 wire in `make final-check-faults`) | no signal or clock wire above Metal5 (`rel2`: 0 of 84,488 routed nets); the 35 ports are bond pads on TopMetal2 | met (own check) |
| GDS | DRC and LVS clean, no antenna violations, density | run `gap`: DRC 0 markers, LVS 25 of 25, antennas and density pass (`rel1`: 2 markers of a fill draft) | met in `gap` |
| SRAM pin slew and load | Liberty limits | one address input at 0.643 ns against 0.595 ns; `gap` and `gap4` within every limit | met at the head |
| size | about 31,000 cells | 73,797 logic cells | not met; see below |

## Pad exit markers

The kit's main DRC deck reports 726 markers of its recommended rule Pad.fR,
"Min. recommended Metal(n), TopMetal1, TopMetal2 exit length" of 7.00 um
(SG13G2 Layout Rules, section 6.9), on run `gap`'s GDS. Every marker lies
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

`make signoff` takes about three hours on eight threads (`FLOW_THREADS=8`).

## Documents

* `doc/specification.rst`: the chip specification, with the datapath
  arithmetic, schedule, clocking and floorplan.
* `doc/interface.rst`: ports, registers, SPI frame, output record, resets.
* `doc/verification.rst`: the testbench runs, the case files, the mutants,
  the own checks.
* `doc/design_review.rst`: the review of the plan.
* `doc/integration.rst`: notes for the board and the host, and the hand-off
  views.
* `runs/`: the run table and the records of the runs that decided something.
