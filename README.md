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

![Routed chip, run rel11](runs/routed.png)

Routed chip of release 1.1 (run `rel11`, with release 1.0's placement):
history macros in the north and south rows, phase macros in the east column, the logic band between them with the
channelizer next to the ADC pads in the west and the unwrap and framer
between the phase macros next to the output pads in the east.

## Status

Release 1.2 is in work: a full-layer re-spin of release 1.1 on its pinout
and die, for lower power and more clock insertion margin. Release 1.1's RTL
and testbench are now the sources in `rtl/` and `tb/` (before, they were
patches on release 1.0's), and `make` builds the chip from them on all
layers. The figures below are still those of releases 1.0 and 1.1.

Release 1.1 (`STATUS.faded`, a metal-only ECO on release 1.0's spare cells)
is the design, flow and views of commit bc59c98, signed off on run `rel11`
(`runs/release_1_1.rst`, trials in `runs/eco_1_1.rst`). Release 1.0 is the
design, flow and views of commit b0720f8, signed off on run `close3`
(`runs/release_1_0.rst`). Each is rebuilt from its own commit with `make
signoff` there.

Open:

* Spare reach after the ECO: counted over the 124 complete groups that no
  change has used, 1,046 cells lie beyond 150 um (farthest 231.4 um, around
  groups 79, 87, 88 and 95). Release 1.0 had 142.9 um over 128 groups.
* Size: 74,265 logic cells in release 1.1's sign-off (73,797 in release
  1.0) against the plan's 31,000 (below).
* `adc_clk`'s clock insertion keeps 21 ps to its 3.5 ns limit.
* The Pad.fR markers inside the I/O cells stand (below).
* The `STATUS.faded` flop and its twelve gates are off the scan chains, so
  scan does not test them (`doc/integration.rst`, Test mode).

## Targets

Release 1.0 figures come from run `close3` (sign-off at commit b0720f8) and
release 1.1 figures from run `rel11` (sign-off at commit bc59c98), judged by
`signoff` and by the own checks of `make signoff`.

| target | limit | release 1.0 (`close3`) | release 1.1 (`rel11`) | state |
|---|---|---|---|---|
| core clock setup, slow corner | 10 ns, 0.3 ns uncertainty, 5% OCV | +0.113 ns | +0.113 ns | met |
| hold, fast corner | 50 ps uncertainty | +0.050 ns, every mode | +0.050 ns, every mode | met |
| SPI SCK | 25 MHz asynchronous, 16 ns in, 20 ns out | every port budget passes | every port budget passes | met |
| ADC input and host output budgets | 4.5 ns in, 4.0 ns out | every port budget passes | every port budget passes | met |
| clock insertion delay from the pad | at most 3.5 ns | 3.477 ns `adc_clk`, 3.274 ns `scan_clk` (slow, own check) | 3.479 ns `adc_clk`, 3.276 ns `scan_clk` (slow, own check) | met |
| scan shift | 25 MHz, chains balanced | 1,810/1,810/1,809/1,809 flops; port skew 0.38 ns | the same chains; port skew 0.38 ns | met |
| latency, last sample to first byte | fixed, at most 47 cycles | 43 cycles, spread 0 | 43 cycles, spread 0 | met |
| position rate | one position every 8 cycles | 8 cycles | 8 cycles | met |
| core outline | about 1.3:1 at 53% | 2,682.24 x 2,063.88 um (1.30:1), 52.9% | unchanged | met |
| die area | at most 9,550,000 um2 | 9,542,748 um2 | unchanged | met |
| static IR drop | 1.6% at the workload's power | 0.54% (6.5 mV) at 110.0 mW | 0.54% (6.5 mV) at 109.9 mW | met |
| decap | at least 5% of standard-cell area | 5.45% | 5.45% | met |
| spare cells | within 150 um of every cell | 142.9 um worst, 128 groups | 1,046 cells beyond 150 um of the 124 unused groups, 231.4 um worst | not met in 1.1 (pending) |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | no pair closer | no pair closer | met |
| signal routing | Metal1 to Metal5 (own floorplan check) | no wire above Metal5 | no wire above Metal5 | met (own check) |
| GDS | DRC and LVS clean, no antenna violations, density | DRC 0 counted (726 Pad.fR in I/O cells), LVS 25 of 25, antennas pass | DRC 0 counted (the same 726 Pad.fR), LVS 25 of 25, antennas pass | met |
| metal-only change | base layers, placement and top metals as released | not applicable | `frozen` 9 of 9; own mask check: 13 of 57 GDS layers changed, all on Metal1 to Metal5 and Via1 to Via4 | met |
| size | about 31,000 cells | 73,797 logic cells | 74,265 logic cells | not met (`runs/synthesis.rst`); the sign-off size check passes at 93,000 |

## Pad exit markers

The kit's main DRC deck reports 726 markers of its recommended rule Pad.fR,
"Min. recommended Metal(n), TopMetal1, TopMetal2 exit length" of 7.00 um
(SG13G2 Layout Rules, section 6.9), on the GDS of runs `gap`, `close2`, `close3` and `rel11`. Every marker lies
inside an I/O cell, 3 to 7 um from the edge where the kit's bond pad abuts
it, because the cell's pad pin is only 3 um deep there. The bond pads sit at
the kit's own offset, and clips of the six pad cells with that bond pad give
the same markers per cell. The sign-off command reads the I/O cells as black
boxes and does not count them. They stand; `runs/pad_rules.rst` gives the
counts per cell and the offsets tried.

## Verification

The testbench checks every output byte against the bit-exact reference
model `model/das_model.py` in twelve runs. Release 1.1's testbench
(`tb/das_demod_tb.sv` with `eco/tb.patch`) adds the `faded` case and the
`STATUS.faded` checks to its `fade` run, including a clear swept across the
last fading record of a pulse. Under the sign-off command, bench, coverage,
mutants, equivalence with the resynthesized 1.1 RTL and gate-level
simulation of the synthesized and routed netlists pass (`doc/verification.rst`).
The project's own checks shift all four scan chains on the final netlist,
run BIST over SPI with the kit's SRAM models and with a faulty one of our
own, check that no output is unknown after reset, measure clock insertion,
decap share, spare reach and TM2.bR on the final layout, compare the rebuilt
start with release 1.0, and XOR every mask of release 1.1's GDS with release
1.0's. Each was shown failing on a bad input (`make check-faults`,
`make final-check-faults`, `make check-masks-fault`,
`make eco-compare-fault`, `make check-start-fault`).

## Required tools

* `signoff`, the installed sign-off command, which judges every target above.
  Only its SIGNOFF PASS counts as signed off.
* OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
  Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).
* Python 3 with numpy for the reference model, and GNU patch for the sources of release 1.1.

## Test command

    bash .ci/run

It installs what it uses (make, git, python3, patch, numpy), runs the
model's self-checks, checks the committed test cases against their
generator, runs lock, design, bench, coverage and mutants of release 1.1
under `signoff`, builds release 1.0's chip through global placement, and
runs `signoff run --early` and the floorplan and scan check on the placed
database.

## Building

    make cases         # test cases from the reference model
    make bench         # lock, design and bench of release 1.0 under signoff
    make eco-function  # lock, design, bench, coverage and mutants of release 1.1
    make place         # synthesis through detailed placement
    make groute        # global route and placed timing
    make finish        # clock tree, routing, ECO, GDS: release 1.0's final database
    make views         # release 1.0's hand-off views
    make eco-finish    # release 1.1: RTL patch, synthesis, register comparison, patch on release 1.0's database, GDS
    make eco-views     # release 1.1's hand-off views and spare list
    make signoff       # all of the above, the sign-off command on release 1.1 and the own checks
    make signoff-1.0   # the sign-off command and own checks on release 1.0

`make signoff` of run `rel11` took about 2 hours 55 minutes on eight
threads, beside other runs: 56 minutes to release 1.0's final database and
views, 21 for the ECO, its GDS and release 1.1's views, 74 for the sign-off
command (its DRC), and 18 for the netlist simulations, the own layout checks
and the mask check.

## Hand-off views

`make eco-views` (run by `make signoff`) writes every view of release 1.1
from its final database into `build/flow/eco/views/`, and `make eco-finish`
writes its GDS. `make views` does the same for release 1.0 in
`build/flow/base/`. Only the pinout and the spare lists are committed, and
the sign-off run's `rebuilt` check holds the pinout and release 1.1's spare
list to the built ones.

| view | file in `build/flow/eco/` | built by |
|---|---|---|
| GDS with seal ring and fill, the one sign-off judges | `final.gds` | `make eco-finish` |
| netlists without and with supply pins | `views/das_demod.v`, `views/das_demod_pg.v` | `make eco-views` |
| LEF abstract (die, bond pads as pins, obstructions) | `views/das_demod.lef` | `make eco-views` |
| Liberty timing models, each corner in an OpenROAD run of its own | `views/das_demod_{slow,typ,fast}.lib` | `make eco-views` |
| SPEF at each corner | `views/das_demod_{slow,typ,fast}.spef` | `make eco-views` |
| SDC of each mode | `views/das_demod_{func,shift,capture}.sdc` | `make eco-views` |
| pinout, 55 pads in ring order (unchanged from release 1.0) | `views/pinout.csv`, committed as `doc/pinout.csv` | `make eco-views` |
| spare cells with their nets, places and use | `views/spares_1_1.csv`, committed as `doc/spares_1_1.csv` | `make eco-views` |

`doc/spares.csv` is release 1.0's spare list, which `make check-start`
compares with the rebuilt start. `doc/integration.rst` describes each view
and the metal-only ECO procedure as release 1.1 carried it out.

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
* `eco/`: release 1.1's RTL and testbench patches, the register comparison,
  the patch script and its finish stage.
* `runs/`: the run table and the records of the runs that decided something.
