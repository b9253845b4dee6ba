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

![Routed chip, run int2](runs/routed.png)

Routed chip (run `int2`): history macros in the north and south rows, phase
macros in the east column, the logic band between them with the channelizer
next to the ADC pads in the west and the unwrap and framer between the phase
macros next to the output pads in the east.

## Status

Not signed off. The chip is routed to a GDS with seal ring and fill (run
`int2`), and its first sign-off (`runs/signoff.rst`) passes every function
and logic check and misses in timing by 38 ps of setup and 5 ps of hold in
operation; the open items are listed in `signoff/pending`. The full
`make signoff` from a clean checkout has not run yet, and the design is not in
RTL freeze.

## Targets

Figures come from run `int2` (RTL of commit 7fa41e6, flow of commit ab5ffc3)
judged by `signoff` (`runs/signoff.rst`), unless the row names another run.

| target | limit | measured | state |
|---|---|---|---|
| core clock setup, slow corner | 10 ns, 0.3 ns uncertainty, 5% OCV | -0.038 ns on 2 endpoints (CORDIC) | open |
| hold, fast corner | 50 ps uncertainty | -0.005 ns in operation; -0.40 ns in capture mode | open |
| SPI SCK | 25 MHz asynchronous, 16 ns in, 20 ns out | spi_sck setup slack 1.31 ns (flow's routed report) | met in the flow's report |
| ADC input and host output budgets | 4.5 ns in, 4.0 ns out | host outputs: setup slack 2.53 ns, hold slack 0.23 ns at the fast corner (flow's routed report) | met in the flow's report |
| clock insertion delay from the pad | at most 3.5 ns | 3.19 ns latest arrival at the slow corner (flow's routed report); 2.91 ns mean (`signoff`) | met |
| scan shift | 25 MHz, chains balanced | four chains of 1,810/1,810/1,809/1,809 flops, shifted on the netlist after global route (`make scan-sim`) | met; port skew in the test modes open |
| latency, last sample to first byte | fixed, at most 47 cycles | 43 cycles, spread 0 (RTL and both netlists) | met |
| position rate | one position every 8 cycles | 8 cycles | met |
| core outline | about 1.3:1 at 53% | 2,682 x 2,064 um (1.30:1); 51.4% after routing without decap and fill (53% with decap) | near; the outline is to be fixed at RTL freeze |
| static IR drop | 1.6% at the workload's power | 0.55% on VDD, 0.54% on VSS | met |
| decap | at least 5% of standard-cell area | 5.5% (69,042 um2) | met |
| spare cells | within 150 um of every cell | 141.4 um worst | met; their flops' clock pins open |
| GDS | DRC and LVS clean, no antenna violations, density | LVS and antenna pass; DRC fails on the Metal1 fill bars (M1Fil.a1, M1Fil.b) and 37 local density windows (`runs/signoff.rst`) | open |
| size | about 31,000 cells | 73,797 logic cells | not met; see below |

The unit estimates of the plan were about half of what the units need at
100 MHz; `runs/synthesis.rst` gives the counts for three and four
frequencies. Four frequencies are kept.

## Verification

The testbench `tb/das_demod_tb.sv` checks every output byte against the
bit-exact reference model `model/das_model.py` in twelve runs (3 s together).
Under the sign-off command, bench, coverage (100% of lines, 99.4% of
branches), mutants (28 of 30 and 17 of 20 caught; `doc/verification.rst`
explains the survivors) and gate-level simulation of the synthesized and
routed netlists pass. The project's own netlist simulations (`make
netlist-sims`) shift all four scan chains, run BIST over SPI with the kit's
SRAM models and with a faulty one of our own, and check that no output is
unknown after reset.

## Required tools

* `signoff`, the installed sign-off command, which judges every target above.
  Only its SIGNOFF PASS counts as signed off.
* OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
  Verilator, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
* Python 3 with numpy for the reference model.

## Test command

    bash .ci/run

It runs the model's self-checks, checks the committed test cases against
their generator, runs lock, design, bench, coverage and mutants under `signoff`, builds
the chip through global placement, and runs `signoff run --early` and the
floorplan and scan check on the placed database (about 15 minutes).

## Building

    make cases       # test cases from the reference model
    make bench       # lock, design and bench under signoff
    make place       # synthesis through detailed placement
    make groute      # global route and placed timing
    make finish      # clock tree, routing, GDS with seal ring and fill
    make signoff     # the sign-off command and the project's own checks

## Documents

* `doc/specification.rst`: the chip specification, with the datapath
  arithmetic, schedule, clocking and floorplan.
* `doc/interface.rst`: ports, registers, SPI frame, output record, resets.
* `doc/verification.rst`: the testbench runs, the case files, the mutants.
* `doc/design_review.rst`: the review of the plan.
* `doc/integration.rst`: notes for the board and the host.
* `runs/`: the run table and the records of the runs that decided something.
