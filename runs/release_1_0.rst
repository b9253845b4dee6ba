Release 1.0
===========

Release 1.0 of ``das_demod`` is the design, flow and committed views of
commit b0720f8: the RTL of the freeze (7fa41e6), built by ``make signoff``
in run ``close3`` and passed by the sign-off command there and in its
release run. Commits after b0720f8 change documents and records only, so
nothing that ``make signoff`` builds differs from what ``close3`` built.

Verdicts
--------

The closure run, ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a
fresh clone (``runs/closure.rst``, The closure run close3)::

   SIGNOFF PASS das_demod: 29 passed; not applicable: lock, frozen, levels, faults, record

The release run, ``signoff run signoff/das_demod.toml --release --out
build/signoff/release`` on the same build, with the locked limits beside
the clone, so that ``lock`` was compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 183 s
   PASS  lvs          25 of 25 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 1647 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 726 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS das_demod: 31 passed; not applicable: frozen, levels, faults

It began at 19:53 and ended at 20:20, beside the end of ``close3``'s own
checks, the strict antenna probe below and the CI test command. Its DRC
left out the kit's extra rules, as its note says; the DRC of ``close3``'s sign-off carried no such
note and took 4,203 s. ``record`` compared the figures with
``runs/signoff.csv``, which ``close3`` wrote.

The own checks of ``make signoff`` on ``close3``'s final netlist and layout
ended ``SCAN SHIFT PASS``, ``BIST NETLIST PASS``, ``RESET XCHECK PASS``,
``FLOORPLAN CHECK PASSED``, ``CLOCK INSERTION PASS``, ``DECAP AND SPARE
PASS`` and ``TM2 SPACING PASS``.

Main figures against the targets
--------------------------------

All from ``close3`` (sign-off command, or the own check named).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, operation, slow corner
     - 10 ns period
     - +0.113 ns
   * - hold, fast corner, every mode
     - 0 ns after 50 ps uncertainty
     - +0.050 ns
   * - clock insertion from the pad, slow corner (own check)
     - 3.5 ns
     - 3.477 ns ``adc_clk``, 3.274 ns ``scan_clk``
   * - port skew of the test modes
     - 1.2 ns
     - 0.38 ns
   * - static IR drop at the workload's power
     - 1.6%
     - 0.54% (6.5 mV) at 110.0 mW
   * - die area (goal)
     - 9,550,000 um2
     - 9,542,748 um2
   * - DRC, LVS
     - clean
     - 0 markers counted, LVS 25 of 25
   * - decap (own check)
     - 5% of cell area
     - 5.45%
   * - spare reach (own check)
     - 150 um
     - 142.9 um, 128 groups
   * - latency, position rate
     - 47 cycles, 8 cycles
     - 43 cycles, 8 cycles
   * - size
     - about 31,000 cells
     - 73,797 logic cells (not met; the sign-off size check passes at its limit of 93,000)

Hand-off
--------

``make views`` built the netlists, LEF, Liberty at three corners, SPEF at
three corners, the SDC of each mode, the pinout and the spare list from
``close3``'s final database; the committed ``doc/pinout.csv`` and
``doc/spares.csv`` equal the built ones (``rebuilt``, 2 of 2). The netlist
simulations on the final netlist passed: scan shift through the four chains
at 25 MHz, BIST over SPI with the kit's models (``BIST_FAIL`` 0 within
10,497 cycles) and with the faulty model (0x300), and the four-state reset.

Not run or not checked
----------------------

As the sign-off command's notes on ``close3`` say:

* LVS and DRC read the SRAM macros, the pad cells, the bond pads and the
  pad fillers as black boxes. The 726 Pad.fR markers inside the I/O cells
  are not counted (``runs/pad_rules.rst``).
* The antenna check could not judge the inputs of the bond pad and of
  ``sg13g2_IOPadOut16mA``, whose LEF has no antenna gate area.
* Equivalence of RTL and netlists was compared with ``scan_en`` and
  ``test_mode`` at 0 only, and 199 of 23,805 compare points of the RTL
  comparison rest on 20,000 random cycles, not a proof.
* The crossing check did not search the shift mode or the scan paths, and
  takes ``spi_cs_n`` and the reset synchronizer's second stage as listed,
  without verifying them.
* IR drop is static, with ideal supplies at the core pads; the pads' own
  current and the I/O supplies are not analysed. Power leaves out glitches.
* The router's checker skips some LEF58_ENCLOSURE rules of the LEF.
* The kit's extraction rules are nominal; the slow and fast corners scale
  capacitance by 1.12 and 0.88.
* The output pads' slew into the board's 10 pF is not judged; their load is
  held to their delay tables' range.
* No bench toggles ``scan_clk``; scan shift is simulated by the project's
  own netlist simulation instead.
* Five mutants survive; ``doc/verification.rst`` gives why none can be told
  at the pins.

And of the project's own:

* Nets into the SRAM macros, whose abstracts carry no antenna values, can
  break the antenna rule in the GDS while the sign-off command's antenna
  check passes, and the kit's antenna deck counts a driver's diffusion that
  only a higher metal joins. A stricter copy of the kit's antenna deck that
  counts no diode (the edit that the sign-off command's closing notes
  give) was run once on ``close3``'s ``final.gds`` outside
  ``make signoff``: 31 rule categories, 0 markers, 41 minutes. It is not
  part of ``make signoff`` and was not shown failing on a bad input, so it
  is a probe, not a check of the project.

* No ATPG pattern set or stuck-at fault coverage is produced.
* Nothing here rests on silicon.
