Runs
====

Each row is one run of the flow (``make groute FLOW_VARIANT=NAME`` with the
settings given), on the RTL of the commit named. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty, ideal clocks,
functional constraints, and parasitics estimated from the global route
(``7_route``) unless a column says otherwise. Hold is the worst hold slack
before any hold repair. Area is the design area that OpenROAD reports after
detailed placement, standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - settings
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - base
     - 4109016 and units in the working tree
     - ABC area script
     - global route
     - -5.87
     - -3,841
     - -0.29
     - 0
     - not run
     - 2,636,032
   * - speed
     - 4341ffc
     - ABC speed script, 10 ns target
     - global route
     - -8.61
     - -5,665
     - -0.22
     - 0
     - not run
     - 2,744,234
   * - slowmap
     - 4341ffc
     - ABC speed script mapped on the slow Liberty, 8.5 ns target
     - global route
     - -8.73
     - -5,758
     - -0.23
     - 0
     - not run
     - 2,744,330
   * - typ5
     - 4341ffc
     - ABC speed script, 5 ns target
     - global route
     - -8.22
     - -5,711
     - -0.25
     - 0
     - not run
     - 2,740,021
   * - repair
     - adb4f66
     - ABC area script, repair_timing after placement
     - global route
     - -3.40 (-1.31 with placement parasitics)
     - -695
     - -0.22
     - 0
     - not run
     - 2,644,193
   * - int1
     - 7fa41e6
     - ABC area script, repair_timing after placement
     - global route
     - -0.96 (-0.68 with placement parasitics)
     - -181
     - -0.25
     - 0
     - not run
     - 2,805,228
   * - int2
     - as int1
     - as int1, timing-driven global placement
     - global route
     - -0.87 (+0.10 with placement parasitics)
     - -58.7
     - -0.21
     - 0
     - not run
     - 2,797,060
   * - int2, routed
     - 7fa41e6
     - flow ab5ffc3: clock tree, post-tree repair, global and detailed route, finish
     - GDS
     - -0.038 (sign-off extraction)
     - -0.057
     - -0.005 (fast), -0.40 in capture mode
     - 0
     - 0 router markers, 0 antenna; kit deck in ``signoff.rst``
     - 2,915,769

   * - int3
     - 7fa41e6
     - flow 7a46c5e: spare clocks tied, capture-mode repair, SPI tree delayed in test mode
     - global route
     - -0.86 (spi_sck -0.52 before the ECO's compensation)
     - -76
     - +0.05 (after repair)
     - 0
     - not run
     - 2,913,149
   * - rel1
     - 7fa41e6
     - ``make signoff`` in a clean checkout, flow 596cf69
     - GDS and sign-off
     - +0.048 (sign-off)
     - 0
     - +0.066 (fast), +0.008 in the test modes
     - 0
     - 2 counted (M3Fil.b); 0 router markers
     - 2,916,578 (cells 1,267,224, macros 1,649,354)
   * - rel2
     - 7fa41e6
     - as rel1 through detailed route, ECO of 52e38f6
     - GDS, sign-off without decks
     - +0.048 (sign-off)
     - 0
     - +0.050 (fast), +0.011 in the test modes
     - 0
     - not run (sign-off stopped for memory)
     - as rel1

   * - gap
     - 7fa41e6
     - flow 55d4d84 and fill 198fbe3: macros 1.92 um apart, one ECO round
     - GDS and sign-off
     - -0.041 (sign-off)
     - -0.057
     - +0.051 (fast); -0.90 in the test modes (ECO buffer on scan_clk)
     - 0
     - 0 counted
     - 2,916,757 (cells 1,267,404)
   * - gap3
     - 7fa41e6
     - gap's detailed route, ECO of 298a7d1 (two rounds)
     - GDS, sign-off timing group
     - +0.023 (sign-off)
     - 0
     - +0.051 in every mode
     - 0
     - not run
     - as gap

   * - gap4
     - 7fa41e6
     - gap's detailed route, ECO of bf0b3a2 (two rounds)
     - GDS, sign-off timing group, own checks
     - +0.030 (sign-off)
     - 0
     - +0.050 in every mode
     - 0
     - not run
     - as gap

   * - exp1
     - 7fa41e6
     - gap's placement; SPI tree target in operation, margin repairs from placement on (30145bb)
     - global route (failed: DPL-0036 after a margin repair there)
     - -0.94; spi_sck +0.60 (gap -0.66)
     - -66.8
     - not run
     - 0
     - not run
     - 2,808,463
   * - exp2
     - 7fa41e6
     - as exp1, with buf_1, buf_2 and delay cells kept out of timing-driven placement
     - global route
     - -1.87; +0.01 before post-tree repair (gap -0.23)
     - -66.1
     - not run
     - 0
     - not run
     - 2,875,286
   * - exp3
     - 7fa41e6
     - gap's power grid, placement with the clock mux inputs held out
     - global placement (scan_clk left unbuffered, as intended)
     -
     -
     -
     -
     - not run
     -
   * - exp4
     - 7fa41e6
     - close2's placement, clock tree with scan_clk trunks (5c4d3dc)
     - clock tree
     - test modes' latest clock latency 3.83 ns (4.02 without trunks)
     -
     -
     -
     - not run
     -
   * - close1
     - 7fa41e6
     - ``make signoff`` in a fresh clone, flow of 0e74e64
     - detailed route (stopped for close2)
     -
     -
     -
     -
     - not run
     -

   * - close2
     - 7fa41e6
     - ``make signoff --record`` in a fresh clone, restarted from the clock tree and the ECO (sign-off at 969ee69)
     - sign-off: 28 checks passed, slack failed (test-mode hold)
     - +0.049 (sign-off)
     - 0
     - +0.050 in operation, -0.003 in shift and capture
     - 0
     - 0 counted (726 Pad.fR in I/O cells)
     - 2,927,508

   * - exp7
     - 7fa41e6
     - flow of 6188a22 with scan_clk east of the north macro row
     - ECO (stopped in round 2: RSZ-0074)
     - -0.001 (ECO round 1)
     -
     - +0.051 in operation (ECO round 1)
     - 0
     - not run
     -
   * - exp8
     - 7fa41e6
     - the ECO of 99922df on exp7's detailed route, four threads
     - ECO (one round)
     - +0.054 (ECO)
     -
     - +0.051 in operation (ECO)
     - 0
     - not run
     -
   * - close3
     - 7fa41e6
     - ``make signoff --record`` in a fresh clone of a487ce2, moved to 99922df before the ECO and to b0720f8 before sign-off
     - SIGNOFF PASS, 29 checks; own checks pass
     - +0.113 (sign-off)
     - 0
     - +0.050 (sign-off, every mode)
     - 0
     - 0 counted (726 Pad.fR in I/O cells)
     - 2,927,187

   * - eco1
     - 7fa41e6 with the 1.1 patch
     - release 1.1's patch on ``close3``'s final database, nearest spares, four threads
     - patch routed, then stopped before writing its database
     -
     -
     -
     - 0
     - 0 router violations
     -
   * - eco2
     - 7fa41e6 with the 1.1 patch
     - the patch on four groups, four threads
     - GDS; sign-off groups run one at a time
     - +0.113 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 router violations; electrical and own mask check failed
     - 2,927,187
   * - eco3
     - 7fa41e6 with the 1.1 patch
     - taps within the fanout limit, release 1.0's Activ and GatPoly fill
     - GDS; electrical, slack and clock insertion run
     - +0.113 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 router violations
     - 2,927,187
   * - rel11
     - 7fa41e6 with the 1.1 patch
     - ``make finish views`` in a fresh clone of ab4f8e4, then ``make signoff --record`` at bc59c98, eight threads
     - SIGNOFF PASS, 31 checks with ``frozen``; own checks pass but spare reach
     - +0.113 (sign-off)
     - 0
     - +0.050 (sign-off, every mode)
     - 0
     - 0 counted
     - 2,927,187
   * - t1, t2, t3
     - working versions of 63bcac5's tree stage on rel11's placed database (1.1 RTL)
     - tree trials: buffer sizes, mux load, trunk, gate taps (``clock_tree.rst``)
     - tree stage
     - not timed
     -
     -
     -
     -
     -
   * - r12a
     - 366f6d8 (release 1.2)
     - ``make finish views`` in a fresh clone of 63bcac5, moved to 204ec9a before the floorplan, then ``make signoff --record``, eight threads
     - SIGNOFF FAIL: setup goal (+0.0167 ns against +0.10) and one SRAM input's slew (0.612 ns against 0.595 ns); every own check passed
     - +0.0167 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 counted
     - 2,892,523
   * - t4, t6
     - 366f6d8
     - a leaf split by span at the tree stage (t4, not kept); the routed ECO's buffering on r12a's routed database (t6)
     - tree stage; routed ECO
     - +0.177 (t6, flow extraction)
     -
     - +0.050
     -
     -
     -
   * - r12b
     - 366f6d8 (release 1.2)
     - ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a fresh clone of 8e8772f
     - SIGNOFF PASS, 30 checks, lock compared; every own check passed
     - +0.177 (sign-off)
     - 0
     - +0.050 (sign-off, every mode)
     - 0
     - 0 counted
     - 2,893,533
   * - r12t
     - 2673947 (release 1.2's test views)
     - ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a fresh clone; the sign-off command, killed for memory, run again on the build
     - SIGNOFF PASS, 30 checks, lock compared; own checks and pattern checks passed
     - +0.177 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 counted
     - 2,893,533
   * - f3a
     - 000d9a0 (``das_demod_f3``)
     - ``make views LEVEL=das_demod_f3``, core sized from the synthesized cells
     - views; sign-off trial stopped in DRC, every check reached passed
     - +0.207 (flow extraction)
     - 0
     - +0.052 (flow extraction)
     - 0
     - 0 (router)
     - 2,419,720
   * - f3r
     - 5d45094 (``das_demod_f3``)
     - fresh clone, outline fixed at 53% from ``f3a``
     - views; sign-off failed ``clocks`` (199 ps clock pin slew) and was stopped in DRC
     - +0.204 (flow extraction)
     - 0
     - +0.054 (flow extraction)
     - 0
     - 0 (router)
     - 2,419,190
   * - f3e
     - 2f1296f (``das_demod_f3``)
     - ``f3r`` taken on from the routed ECO with the clock pin step; sign-off at d16ce2f
     - SIGNOFF PASS, 30 checks, lock compared; own checks and pattern checks passed
     - +0.204 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 counted
     - 2,419,190

Records
-------

* ``synthesis.rst``: cell counts per unit of the first full synthesis.
* ``placement.rst``: outline, pad ring, grid, scan and placement of the
  ``base`` run.
* ``timing.rst``: why the first placed runs missed timing, and what changed.
* ``clock_tree.rst``, ``post_tree_repair.rst``, ``routing.rst``,
  ``finish.rst``: the stages after placement, first on run ``repair``.
* ``signoff.rst``: the first sign-off of the routed chip (run ``int2``).
* ``test_modes.rst``: capture-mode repair and the SPI tree in the test modes
  (run ``int3``).
* ``eco.rst``: the ECO stage on the routed database.
* ``release.rst``: ``make signoff`` from a clean checkout (runs ``rel1``,
  ``rel2``) and the sign-off of the head's flow (run ``gap``).
* ``closure.rst``: the causes that the ECO had been closing, the trials
  ``exp1`` to ``exp8``, the closure run ``close2`` and the signed-off run
  ``close3``.
* ``pad_rules.rst``: the Pad.fR markers at the bond pads.
* ``release_1_0.rst``: release 1.0, its verdicts, figures and what was not
  run or not checked.
* ``eco_1_1.rst``: the ECO of release 1.1, its trials ``eco1`` to ``eco3``
  and the release run ``rel11``.
* ``release_1_1.rst``: release 1.1, its verdicts, frozen figures, masks
  changed, spares used and what was not run or not checked.
* ``power.rst``: power at the workload by group, unit and cell type for
  releases 1.1 and 1.2, and the own estimate at the tree stage.
* ``release_1_2.rst``: release 1.2, its verdicts, targets, clock tree, scan
  chains and what was not run or not checked.
* ``atpg.rst``: the stuck-at ATPG of release 1.2's final netlist, its runs
  ``a1`` to ``a3``, the coverage and the largest undetected groups.
* ``das_demod_f3.rst``: the three-frequency level's first pass ``f3a``, the
  fixed outline ``f3r`` and the clock pin ECO ``f3e``.
* ``release_1_3.rst``: release 1.3, the verdicts of both levels and what was
  not run or not checked.

