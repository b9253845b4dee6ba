Sign-off from a clean checkout
==============================

Three sign-off runs carry the chip from this session's flow, all on the RTL
of commit 7fa41e6 and eight flow threads:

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
     - the flow of the head of ``main`` in this working tree, synthesis
       copied from ``int2`` (same RTL and settings), then sign-off with
       ``--record``
     - history macros 1.92 um apart, ECO margins of 25% and 15%, the
       finished fill script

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

Run ``gap``
-----------

See the table in ``README.rst`` for the figures of this run.
