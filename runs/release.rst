Sign-off from a clean checkout
==============================

Five runs carry the chip's current flow to sign-off, all on the RTL
of commit 7fa41e6, with eight flow threads (six for ``gap``'s stages
through detailed route):

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - flow
   * - ``rel1``
     - ``make signoff`` in a fresh clone: synthesis to GDS, views, the
       sign-off command at every mode and corner, the own checks
     - commit ab129ee; the clone took commit 596cf69 (ECO and check scripts)
       before its ECO stage started, and ef1443b before the netlist
       simulations were run again
   * - ``rel2``
     - ``make signoff`` in a second clone, with the stages through detailed
       route copied from ``rel1`` (their inputs were the same), then ECO,
       finish, views and sign-off
     - commit 52e38f6 (ECO on corner-scaled extraction, 10% load margin)
   * - ``gap``
     - the flow in this working tree, synthesis copied from ``int2`` (same
       RTL and settings), views, the full sign-off with ``--record``, the
       netlist simulations
     - commit 55d4d84 with the finished fill script (198fbe3): history
       macros 1.92 um apart, one ECO round with margins of 25% and 15%
   * - ``gap3``
     - ``gap``'s detailed route, then ECO and finish, and the sign-off
       command's timing group; the own checks
     - commit 298a7d1: ECO rounds until setup and hold are met, no delay
       cells in its repairs
   * - ``gap4``
     - as ``gap3``
     - commit bf0b3a2: the nets into the clock muxes held out of the ECO's
       repairs

Commit ab129ee took in a draft of ``flow/fill_gds.py`` by mistake, so
``rel1`` and ``rel2`` used that draft; ``gap`` uses the finished script.

Run ``rel1``
------------

The clean checkout repeated run ``int3``'s post-tree figures to the
picosecond. Flow times on eight threads: synthesis 5 min, floorplan to
detailed placement 4 min, clock tree and repair 9 min, global route 3 min,
detailed route 25 min, ECO 24 min, finish 11 min, views 8 min. The sign-off
command took 81 min, most of it in the DRC decks.

.. code-block:: none

   SIGNOFF FAIL das_demod (not signed off): 20 passed; failed: structure, slack,
   clocks, constrained, record; open: routing, drc, parasitics, electrical

``structure``, ``slack``, ``clocks`` and ``constrained`` failed only on rows
of ``signoff/pending`` under which nothing failed any more (setup, hold,
capture hold, test-mode port skew, the spare flops' clocks). ``record``
failed because ``runs/signoff.csv`` did not exist yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ``int2`` (first sign-off)
     - ``rel1``
   * - setup, func, slow
     - -0.038 ns
     - +0.048 ns
   * - hold, func, fast
     - -0.005 ns
     - +0.066 ns
   * - hold, shift and capture, fast
     - -0.40 ns (capture)
     - +0.008 ns
   * - port skew, test modes
     - 1.43 ns (limit 1.2)
     - 0.63 ns
   * - spare flops without a clock
     - 126
     - 0 (clock pins tied)
   * - SRAM pins over their slew or load limit
     - 3 slew, 3 load
     - 1 slew (0.643 ns against 0.595 ns)
   * - DRC markers counted
     - 940,363 fill, 37 density windows
     - 2 (M3Fil.b in the fill draft)
   * - nets the extraction reads as open
     - 2
     - 3 (spare tie nets)
   * - LVS, IR drop, antenna
     - pass, 0.55%, pass
     - pass, 0.55%, pass

The kit's main deck also marked M1.b 2,409 times and NW.b1 12 times, all at
the joints of the abutted history macros (0.12 um of Metal1 space and
1.56 um of PWell between two macros' NWells), and Pad.fR where a bond pad
meets its I/O cell. The command does not count markers inside the macros
and pads it reads as black boxes. The history macros are now placed
1.92 um apart, which clears both rules at the joints.

The own checks on ``rel1``'s final layout: floorplan and scan check pass,
scan shift through all four chains, BIST with the kit's models and with the
faulty model, four-state reset, clock insertion (3.258 ns latest, func
slow; 3.199 ns in the test modes), decap 5.44%, spare reach 141.9 um,
TM2.bR no pair. ``make netlist-sims`` first stopped on a missing build
folder and was run again after the fix.

Run ``rel2``
------------

``rel2`` repeated the ECO with the extraction scaled by 1.12 and 0.88 for the
slow and fast corners, as the sign-off command scales the kit's nominal
rules, and with 10% margins. Before the ECO its extraction read setup
-0.04 ns, where ``int2``'s sign-off had read -0.038 ns on the same kind of
database. Timing came out as in ``rel1`` (setup +0.048 ns, hold +0.050 ns in
operation, +0.011 ns in the test modes) and the address slew passed, but two
SRAM outputs read 73.9 and 70.4 fF against 64 fF: the ECO left those nets
as they were, while ``rel1``'s 25% margin had buffered them. The ECO keeps
25% and 15% since. The sign-off process of ``rel2`` was stopped by the
kernel for want of memory (12 GB) during the DRC decks, with ``rel1``'s
decks and a flow run beside it, so ``rel2`` has no DRC or LVS verdict.

The ECO routed the three split spare tie nets again in ``rel2``; they came
out with the same wires and were split again.

Runs ``gap`` and ``gap3``
-------------------------

``gap`` is the first run with the macros apart and the finished fill. Its
full sign-off (88 min) passed every function and logic check, parasitics (no
split net), electrical (every SRAM pin within its limits), clocks, LVS 25 of
25, IR drop 0.58% at 110.5 mW, antennas, and DRC with no marker counted: the
main deck, the density deck and the extra rules found nothing but the kit's
726 Pad.fR markers where a bond pad meets its I/O cell, which lie inside
cells the command reads as black boxes. The M1.b and NW.b1 markers of the
abutted macros and the fill markers of ``rel1`` are gone.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5288 s
   SIGNOFF FAIL das_demod (not signed off): 27 passed; failed: slack; open: routing

Timing failed in three ways:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.041315 ns ... u_core.u_cordic.g_stage[1].u_stage.out_y[15]$_DFF_PN0_/D; 2 of 15048 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.90221 ns (at least 0), spi_mosi to u_core.u_spi_regs.u_frame.hold_addr[0]$_DFFE_PN0P_/D; 21 of 15048 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.002497 ns (at least 0), rst_n to u_core.u_channelizer.freq[1].u_cic_i.comb_delay3[2]$_DFF_PN0_/RESET_B

The ECO's one round had repaired setup to +0.112 ns, and rerouting its 102
nets took it back to -0.041 ns; the flow's corner-scaled extraction read
the same figure as sign-off. The hold failure came from the ECO too: its
``repair_design``, with buffers of drive 1 and 2 barred, put a
``sg13g2_dlygate4sd3_1`` as a fanout buffer on the ``scan_clk`` net, which
the functional session does not time as a clock, and the SPI flops came
0.55 ns later in the test modes:

.. code-block:: none

   0.2080 ^ u_pad_scan_clk/p2c (sg13g2_IOPadIn)
   0.7594 ^ fanout19492/X (sg13g2_dlygate4sd3_1)
   0.9415 ^ place17163/X (sg13g2_buf_1)

The ECO now repeats its round on the rerouted database until setup and hold
are met, repairs with 0.2 ns of setup margin after the first round, bars
delay cells from ``repair_design``, keeps buffers and delay cells out of
setup repair, and delays ``spi_sck`` before setup repair rather than after.
``gap3`` ran that ECO on ``gap``'s detailed route: round 0 as in ``gap``
(-0.041 ns after rerouting), round 1 with 10 cells and 20 nets, +0.023 ns.
Seven buffers on the mux's ``spi_sck`` input took the SPI input from
-0.20 ns to +0.32 ns. The timing group of the sign-off command on ``gap3``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gap``
     - ``gap3``
   * - setup, func, slow
     - -0.041 ns
     - +0.023 ns
   * - hold, func, fast
     - +0.051 ns
     - +0.051 ns
   * - hold, shift and capture, worst corner
     - -0.90 ns (slow)
     - +0.051 ns (fast)
   * - removal, test modes
     - -0.0025 ns
     - pass
   * - port skew, test modes
     - pass
     - 0.67 ns (limit 1.2)
   * - electrical, parasitics, clocks, constraints
     - pass
     - pass

The own clock check then failed on ``gap3``: 3.549 ns of insertion in the
test modes, because the ECO's ``repair_design``, with delay cells barred,
had put a ``sg13g2_buf_4`` (0.48 ns) on the ``scan_clk`` net ahead of the
core clock mux. The nets into both clock muxes are now held out of the
ECO's repairs (commit bf0b3a2). ``gap4`` ran that ECO on ``gap``'s detailed
route (round 0 -0.041 ns, round 1 +0.030 ns after rerouting), then finish,
the timing group of the sign-off command and the own layout checks:

.. list-table::
   :header-rows: 1

   * - figure
     - ``gap4``
   * - setup, func, slow
     - +0.030 ns
   * - hold, every mode
     - +0.050 ns
   * - port skew, test modes
     - 0.68 ns
   * - slack, electrical, parasitics, clocks, constraints
     - 8 of 8 checks pass, 63 of 63 slack items
   * - clock insertion (own check)
     - 3.364 ns latest (shift and capture, slow), pass
   * - decap, spare reach, TM2.bR (own checks)
     - pass

Only the timing group ran on ``gap3`` and ``gap4``; their layouts differ
from ``gap``'s in the ECO's cells and nets alone, and the layout and deck
checks of ``gap`` stand for them until a full run.

``runs/signoff.csv`` holds the figures that the ``record`` check compares
with: those of ``gap``'s full run with ``--record``, with the timing
figures renewed by ``gap3``'s timing group with ``--record``
(``signoff run ... -D variant=gap3 --only timing --record``).
