Closure of the head's flow
==========================

The frozen design (RTL 7fa41e6) had met every sign-off item, but never in
one run. This record follows the causes that the ECO had been closing, the
trials that settled them, the closure run ``close2`` (``make signoff`` in a
fresh clone at eight threads, with ``--record``), which missed test-mode hold
by 3 ps, and the run ``close3`` that the sign-off command passed.

CORDIC setup
------------

The worst setup endpoints before the ECO lie in the CORDIC. On run
``gap``'s detailed route the worst path runs from
``g_stage[2].u_stage.out_x[6]`` to ``g_stage[3].u_stage.out_z[14]`` at the
slow corner: 0.47 ns clock to output, a carry chain of about 27 cells
(5.1 ns), the rotation direction (1.6 ns) with its fanout (0.86 ns through a
buf_4 and two buf_1 that timing-driven placement had kept), and the angle
adder (0.85 ns). The path never leaves the CORDIC, so placing the CORDIC
nearer the combiner cannot shorten it.

.. code-block:: none

     5    0.039    0.536    0.489    9.300 ^ _234312_/Y (sg13g2_xnor2_1)
     6    0.049    0.109    0.328   10.724 ^ place12766/X (sg13g2_buf_4)
     8    0.030    0.199    0.263   10.995 ^ place12765/X (sg13g2_buf_1)
     5    0.025    0.166    0.273   11.270 ^ place12764/X (sg13g2_buf_1)

Timing-driven placement kept 4,058 buf_1 cells on run ``gap``. A trial
(``exp2``) that kept buffers of drive 1 and 2 out of placement took this
path from -0.23 to +0.01 ns before the post-tree repair, but the repair's
sizing had already brought ``gap`` to -0.02 ns, so the gain after repair was
0.03 ns, for 78,000 um2 more cell area (2.7%). It was not taken. What is
left between the post-tree estimate (-0.02 ns) and the detailed route
(-0.12 ns in the ECO's extraction, capacitance x1.12) is the routed wire
load. On ``gap`` the ECO's sizing closed it in its first round (``gap4``:
one cell resized, nine pins swapped).

On ``close2``'s route the same path came to the ECO at -0.16 ns, and
sizing stopped at +0.032 ns against its margin of 0.1 ns, which the rerouted
nets then took back (three rounds ended at -0.052, -0.015 and -0.040 ns).
The path's capture flop is clocked 0.27 ns before its launch flop (3.09
against 3.36 ns of late latency), and the flops it launches into have 7.8 ns
to spare. The ECO now clocks a flop that sizing leaves within 0.05 ns of
setup later, by a buf_2 at its clock pin, where its own launch paths have
0.3 ns to give and its clock insertion stays 0.3 ns inside the 3.5 ns limit
(0.15 ns for the buffer and 0.15 ns for the test modes' later source). On
the pre-ECO database this step took the path from -0.16 to -0.07 ns before
any sizing.

SPI input setup
---------------

``spi_mosi`` is launched on the falling edge of ``spi_sck`` with 16 ns of
input delay and captured on the next rising edge, a window of 4 ns. The
test modes time the same input against ``scan_clk`` with a minimum input
delay of 0 ns, and the SPI tree there is delayed to 0.8 ns short of the core
tree's mean latency, so hold repair puts about 3 ns of delay cells (at the
slow corner) on the input. In operation that delay sat in the 4 ns window
against an SPI tree of 1.0 ns:

.. code-block:: none

   37.059 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
   37.854 v hold19312/X (sg13g2_dlygate4sd3_1)
   38.747 v hold19309/X (sg13g2_dlygate4sd3_1)
   39.670 ^ hold19310/X (sg13g2_dlygate4sd3_1)
   40.491 v hold19311/X (sg13g2_dlygate4sd3_1)
   -0.141   slack (VIOLATED)

The ECO had closed it with up to seven buffers on the ``spi_sck`` input of
the SPI clock mux. The post-tree repair now gives that input the same
stated target as the ``scan_clk`` input: the SPI tree lags the core tree's
mean latency by 0.8 ns at the slow corner. ``spi_miso`` lends the delay
from its 12.9 ns of output slack. On trial ``exp1`` (``gap``'s placement)
``spi_sck`` setup at global route went from -0.66 to +0.60 ns.

SRAM pins
---------

All eight history macros share one address register, whose fanout
placement buffers split over 460 to 660 um of wire with buf_2 cells. On run
``rel1`` one address input came out at 0.643 ns against 0.595 ns, and on
``rel2`` two read data outputs at 70 and 74 fF against 64 fF. The ECO had
carried margins of 15% of slew and 25% of load with buffers of drive 4 and
more, and every electrical repair from placement on now uses the same
settings (``repair_electrical`` in ``flow/load.tcl``). The placement
estimate still reads the long address nets as within their limit, so the
buf_2 drivers stay until the ECO extracts the route; see the closure run
below for what remained before the ECO.

The same repairs now leave the nets into the two clock muxes alone. The
functional constraints leave ``scan_clk`` unclocked, and trial ``exp2`` got
a buf_8 from timing-driven placement ahead of the core mux, which took the
test modes' mean clock latency from 3.43 to 4.71 ns.

A margin repair at global route (trial ``exp1``) put a wire buffer over an
SRAM where the decap cells left no site (``DPL-0036``), so the global-route
repair stays plain.

Test-mode clock trunk
---------------------

With the clock mux inputs held out of placement, nothing buffered
``scan_clk`` any more: its pad drove 1.5 mm of wire to the core mux and
1.2 mm to the SPI mux, with 0.75 ns of slew at the pad already on run
``gap4``. The first closure attempt (``close1`` stopped, ``close2`` first
start) read the test modes' latest clock latency at 4.02 ns after the
post-tree repair with placement parasitics, against 3.87 ns for ``gap``,
whose routed chip measured 3.36 ns against the limit of 3.5 ns. The clock
tree stage now gives ``scan_clk`` a trunk of buf_16 cells to each mux, as
``adc_clk`` has (3.83 ns on the same database, trial ``exp4``). The trunk's
first buffers, placed beside the north pad, lay over the history macro row
and could not be legalized (``DPL-0036``), so trunk buffers now leave a
north or south pad's side first and slide along the path into the core and
off the macros' keep-outs.

That trunk made the routed chip worse, not better. On ``close2``'s detailed
route the test modes' latest clock insertion was 3.75 ns (3.36 ns on
``gap``): the first buffers of both trunks landed 420 um from the pad,
below the macro row, and the pad drove 0.26 pF at 0.72 ns of slew into
them before three more buffer delays.

.. code-block:: none

     2    0.258    0.721    0.300   40.518 ^ u_pad_scan_clk/p2c (sg13g2_IOPadIn)
     1    0.054    0.070    0.413   40.931 ^ clkbuf_scan_clk_trunk_0/X (sg13g2_buf_16)
     1    0.067    0.046    0.131   41.062 ^ clkbuf_scan_clk_trunk_2/X (sg13g2_buf_16)
     1    0.045    0.039    0.123   41.185 ^ clkbuf_scan_clk_trunk_3/X (sg13g2_buf_16)

The placement estimate had read the same database 0.19 ns better than the
one without trunks, so the estimate is no guide to this net. The clock tree
stage now leaves the core mux on the pad, as it was on ``gap``, and takes
the SPI mux's branch off through buf_4 cells, whose small input keeps the
branch's wire off the pad.

Spare tie nets read as open
---------------------------

On runs ``rel1`` and ``rel2`` the sign-off extraction left three spare tie
nets (``spare_33_lo``, ``spare_52_lo``, ``spare_122_lo``) in two pieces
each. Their wires are whole: a centre-line graph of each net from the DEF is
one tree, no two pins touch, and the tie cell is not at the break. Each
SPEF record has a second resistor tree that starts at a load pin and never
reaches the tie cell, and each break lies at a Metal2 point on a load pin
where four wire directions meet on a Via1 pin drop:

.. code-block:: none

   spare_33_lo   driver tree ends  6 *43229:14 *43229:23 1.6808
                 second tree      19 *272655:S *43229:86 20

The extraction orders each wire's paths before it extracts (odb's wire
ordering), and that ordering drops the link at such a junction for one
order of the paths. The same paths written in reverse order, with the same
shapes, are read whole. On ``rel1``'s final database the ordering splits
exactly the three nets (``flow/split_wires.py``), none after reversing
them, and the flow's extraction then reads none as split. On ``gap`` the
router made no such junction, by chance. Routing the nets again had given
the same wires. The ECO now finds the nets that the ordering splits in its
database and writes their paths again in reverse order
(``flow/wire_paths.tcl``); it no longer routes them again.

Synthesis warning and pad rules
-------------------------------

The Yosys warning of registers that also drive a constant came from loop
indices of an RTL before the freeze and is gone at the freeze (see the
synthesis record). The 726 Pad.fR markers of the main deck stand, for the
reasons in the pad rules record.

The closure run
---------------

``close2`` is ``make signoff SIGNOFF_ARGS=--record`` at eight flow threads
in a fresh clone. Its synthesis, floorplan and placement ran at commit
1ab3605. As each fault below came up, the stage that changed was fixed on
``main``, the clone was moved to the new commit with ``git pull``, and
``make`` ran again from that stage, as its dependencies on the flow scripts
decide: the clock tree twice (the ``scan_clk`` trunk and its legalization),
then the ECO. The stages before each restart do not read the files that
changed.

Before the ECO, on its own extraction of the detailed route (capacitance
x1.12 and x0.88):

.. list-table::
   :header-rows: 1

   * - figure
     - ``gap`` (before)
     - ``close2``
   * - worst ``adc_clk`` setup, slow corner
     - -0.12 ns
     - -0.16 ns (one CORDIC endpoint)
   * - worst ``spi_sck`` setup, slow corner
     - -0.20 ns
     - +0.95 ns
   * - worst hold, fast corner
     - -0.01 ns
     - 0.00 ns
   * - SRAM pins over their slew or load limit
     - 1 address input (``gap4``'s first round)
     - none
   * - ECO steps on ``spi_sck``
     - 7
     - 0

The first ECO on this route ran three rounds of sizing, each of which the
rerouting of its nets took back: -0.052, -0.015 and -0.040 ns on
``g_stage[3].u_stage.out_z[14]``, with the next endpoint at +0.06 ns. The
same report showed ``u_pad_test_mode/p2c`` at 1.36 ns of slew against
1.2 ns: placement's margin repair, which runs with ``scan_en`` and
``test_mode`` free, had put a buf_16 on the pad's net with the core mux's
select pin still on the long wire, and the ECO's repair, which ran with both
held constant, left that net alone. The ECO now lifts the case analysis for
its electrical repair as placement does, sizes for setup with its last
gasp phase, and runs up to four rounds.

With the clock skew step, the ECO on the final clock tree closed in one
round: sizing left ``g_stage[3].u_stage.out_z[14]`` at +0.022 ns, the step
put one buf_2 at its clock pin (its launch paths had 7.83 ns to give, its
clock arrived at 3.08 ns), and the rerouted database came out at +0.049 ns
of setup and +0.050 ns of hold, with 41 cells new, resized or moved and 89
nets routed again (14 minutes). No net was split by the wire ordering, and
the ECO's SPI step had nothing to do.

Test-mode clock insertion
-------------------------

With the core mux back on the ``scan_clk`` pad, the detailed route still
measured 3.66 ns of test-mode insertion at the latest flop (3.35 ns in
operation), against 3.36 ns on ``gap``. The pad drove 0.39 pF at 1.07 ns of
slew (0.27 pF and 0.75 ns on ``gap``), and the mux took 0.87 ns:

.. code-block:: none

     4    0.386    1.073    0.351   40.569 ^ u_pad_scan_clk/p2c (sg13g2_IOPadIn)
     2    0.081    0.270    0.872   41.441 ^ u_core.u_core_clock_mux.u_cell/X (sg13g2_mux2_2)

The cause is the floorplan. The ``scan_clk`` pad sits at x = 1,377 um on
the north edge, over the north row of history macros, which with its halo
reaches 376 um into the core (420 um from the pad's pin). Its wire has to
cross or round the row before any buffer can stand, and a buffer below the row (trials on the global route)
did not shorten it. Trial ``exp6`` moved ``scan_clk`` east of the row's end
(north pads from the west: ``vdd``, ``vss``, ``test_mode``, ``scan_en``,
``iovdd``, ``iovss``, ``rst_n``, ``spi_cs_n``, ``scan_clk``, ``spi_sck``,
``spi_mosi``, ``spi_miso``). On the global route, with the same placement
flow, the test modes' latest insertion fell from 4.31 to 3.54 ns (the
estimate reads ``gap`` at 4.14 ns against 3.36 ns routed), the pad drove
0.21 pF instead of 0.42 pF, and the mux took 0.68 ns instead of 1.37 ns.
That pad order needs a run from the floorplan.

Sign-off of the closure run
---------------------------

The sign-off command on ``close2`` (commit 969ee69, about 87 minutes) ended
``SIGNOFF FAIL das_demod (not signed off): 28 passed; failed: slack``.
Setup is +0.049 ns at the slow corner, hold +0.050 ns in operation, IR drop
0.57% at 110.7 mW, DRC 0 markers counted (the 726 Pad.fR markers inside
the I/O cells), LVS 25 of 25, and electrical, parasitics, clocks (port skew
0.33 ns), rebuilt views and goals pass. It failed two items of the same
path, in the two test modes at the fast corner:

.. code-block:: none

   FAIL  slack        61 of 63 items passed, 220 s
     fail hold/shift/fast_1p32V_m40C: -0.003332 ns (at least 0), spi_mosi to
       u_core.u_spi_regs.u_frame.read_frame$_DFFE_PN0P_/D; 2 of 15048 endpoints miss
     fail hold/capture/fast_1p32V_m40C: -0.003332 ns (at least 0), spi_mosi to ...

The capture clock of that path runs from the ``scan_clk`` pad, which drives
294 fF at the fast corner, through the SPI branch's first buf_4 (0.387 ns)
and the test modes' SPI delay chain. The post-tree repair had given the
path 0.05 ns of hold against the placement estimate of that clock, and the
routed pad net took 0.053 ns of it. The ECO times the functional mode only
and does not see it. Its cause is the same pad position as above.

Own checks of the closure run
-----------------------------

After the sign-off command, ``make signoff`` ran the netlist simulations and
the own checks on ``close2``'s final netlist and layout. Scan shift through
the four chains, BIST with the kit's models and with the faulty one, the
four-state reset, the floorplan and scan check, decap (5.45%), spare reach
(143.2 um, 128 groups) and TM2.bR pass. The clock insertion check fails in
the test modes:

.. code-block:: none

   Clock shift slow scan_clk: 7248 sinks, late insertion delay 2.942 to 3.630 ns from the pad,
     latest at u_core.u_cordic.g_stage[2].u_stage.out_x[6]$_DFF_PN0_/CLK (limit 3.50 ns)
   CLOCK INSERTION FAIL: shift slow scan_clk 3.630 ns; capture slow scan_clk 3.630 ns

``adc_clk`` in operation reaches 3.348 ns. Both misses of the run, this one
and the test-mode hold on ``spi_mosi``, come from the ``scan_clk`` pad's
position, and the pad order of trial ``exp6`` is the next run's change.

Trial of the pad order (exp7)
-----------------------------

Trial ``exp7`` ran the flow of commit 6188a22 with the pad order above, in a
clone of its own at eight threads, through the ECO. On its detailed route
(the ECO's first extraction) the test modes' latest clock insertion came to
3.32 ns (3.66 ns on ``close2``), but ``adc_clk`` in operation rose to
3.58 ns (3.35 ns on ``close2``), latest at a channelizer flop, with a fifth
buffer on the ``adc_clk`` trunk (1,617 um against 1,589 um). The pad order
alone therefore moves the miss from the test modes to operation; the place
of the core clock mux, which the tree builder sets, has to be fixed with it.

The trial's ECO stopped in its third round:

.. code-block:: none

   ECO round 1: worst setup -0.001 ns, worst hold 0.051 ns on the rerouted database
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_222348_/Y' and
     net '_136141_' at grid (2034000, 1465200): found route to 1 pins, expected 2

The electrical repair read the incremental global route of a net that the
round had left with a guide to one pin only.

Changes after exp7
------------------

Three changes to the flow (commits a487ce2 and 99922df) answer the trial:

* ``buffer_trunk`` in the clock tree stage drops a trunk buffer that would
  stand within half a spacing (200 um) of its mux. The core clock mux, which
  the tree builder moves to the tree's root, then gets four ``adc_clk``
  trunk buffers, as on ``close2``, wherever it lands.
* The pad order of ``exp6`` and ``exp7`` stands.
* The ECO treats a round after the first that stops in its repairs as the
  end: the database and extraction of the round before stand as its result,
  and the wire reordering runs on that database in a session of its own
  (``flow/11_reorder.tcl``; on the ECO database of run ``rel1`` it found
  the 3 split spare tie nets and left 0). The ECO's clock skew step now
  takes flops under 0.2 ns after sizing, not under 0.05 ns: on ``exp7`` the
  rerouted nets of the resized cells took 0.14 and 0.15 ns from the sized
  endpoint in its two rounds (+0.100 to -0.042 ns, +0.151 to -0.001 ns).

Trial ``exp8`` ran the ECO of 99922df on ``exp7``'s detailed route at four
threads: sizing and two clock skew buffers closed it in one round, at
+0.054 ns of setup and +0.051 ns of hold on the rerouted database (``exp7``'s
first round: -0.042 ns).

The closure run close3
----------------------

``close3`` is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a
fresh clone of a487ce2, started at 17:47. Before its ECO began the clone was
moved to 99922df (which changes only the ECO script), and before its sign-off
step to b0720f8, which commits the spare list of its own final database for
the rebuilt check (the spare list depends on the final placement). No stage
that had run reads a file that these commits changed. The whole run took
2 hours 10 minutes: synthesis to the ECO 45 minutes, GDS and views 11, the
sign-off command 70 (its DRC ran 70 minutes, beside the other checks),
the netlist simulations and own checks 4. Nothing else ran on the machine
during its sign-off step.

Clock tree and route, against ``close2`` and ``exp7``, at the slow corner
(``adc_clk``: the flow's clock report; ``scan_clk``: a latency report in
the shift mode on the detailed route's extraction, which read 3.66 ns on
``close2`` where the own check read 3.63 ns at sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - ``close2``
     - ``exp7``
     - ``close3``
   * - ``adc_clk`` trunk
     - 4 buffers, 1,589 um
     - 5 buffers, 1,617 um
     - 4 buffers, 1,617 um
   * - core tree mean latency after the tree stage
     - 3.180 ns
     - 3.334 ns
     - 3.223 ns
   * - latest ``adc_clk`` insertion, detailed route
     - 3.29 ns
     - 3.51 ns
     - 3.40 ns
   * - latest ``scan_clk`` insertion, detailed route
     - 3.66 ns
     - 3.32 ns
     - 3.18 ns
   * - test-mode hold from ``spi_mosi``, detailed route, fast corner
     - -0.003 ns (sign-off)
     - +0.19 ns (ECO result)
     - +0.23 ns

On the detailed route the test modes showed -0.03 ns of hold at three data
inputs of ``g_phase[1]``; the same paths read -0.027 ns in operation, where
the ECO's hold repair covers them, and sign-off found them met.

The ECO closed in one round (7.8 minutes): sizing, then eight clock skew
buffers on CORDIC flops that sizing had left between +0.104 and +0.200 ns
(launch slack 0.42 to 8.2 ns, clock at 3.05 to 3.10 ns), 74 cells new,
resized or moved and 149 nets routed again, to +0.113 ns of setup and
+0.050 ns of hold on the rerouted database. Two spare tie nets split by the
wire ordering were written in reverse order and read whole after.

Sign-off of close3
------------------

.. code-block:: none

   PASS  slack        63 of 63 items passed, 164 s
   PASS  drc          3 of 3 items passed, 4203 s
           note: not counted: 726 markers inside black boxes, where a bond pad
           meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
   SIGNOFF PASS das_demod: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable because the clone had no copy of the locked
limits beside it; the release run compares them. Setup +0.113 ns
(operation, slow corner), hold +0.050 ns (fast corner, every mode), IR drop
0.54% (6.5 mV) at 110.0 mW, port skew 0.38 ns, cell area 1,277,833 um2,
DRC 0 counted, LVS 25 of 25. ``runs/signoff.csv`` is recorded from this run.

The own checks after it all passed: scan shift (chains of 1,810, 1,810,
1,809 and 1,809 flops at 25 MHz), BIST with the kit's models
(``BIST_FAIL`` 0 within 10,497 cycles) and with the faulty one (0x300), the
four-state reset, the floorplan and scan check, clock insertion (latest
3.477 ns for ``adc_clk`` in operation, 3.274 ns for ``scan_clk`` in the
test modes, slow corner, limit 3.5 ns), decap (5.45%), spare reach
(142.9 um) and TM2.bR.

``adc_clk``'s insertion keeps 23 ps to its limit, at a channelizer
integrator in the west (``freq[1].u_cic_i.integrator4[2]``), the farthest
leaf from the core clock mux. A larger margin would need the mux, or the
tree's root, nearer the west of the logic band, where the trunk ends; that
is not tried here.
