Release 1.1
===========

Release 1.1 of ``das_demod`` adds ``STATUS.faded`` (``doc/changes.rst``) by
a metal-only ECO on release 1.0's final database. It is the design, flow and
committed views of commit bc59c98, built by ``make signoff`` in run
``rel11`` and passed by the sign-off command there and in its release run.
Release 1.0's sources and flow are unchanged, and ``make`` rebuilds its
final database as the ECO's start.

Verdicts
--------

Run ``rel11``: a fresh clone of ab4f8e4 ran ``make finish views
FLOW_THREADS=8``, which built release 1.0's final database and views. The
clone was then moved to bc59c98. No commit between the two changes a file
that those stages read. The clone then ran ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8``, which applied the ECO, wrote release 1.1's views and ran
the sign-off command and the own checks::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 27 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  grid         11 of 11 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   28 of 28 items passed, 182 s
   PASS  slack        63 of 63 items passed, 188 s
   PASS  corners      15 of 15 items passed, 189 s
   PASS  crossings    10 of 10 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  macros       11 of 11 items passed, 249 s
   PASS  clocks       18 of 18 items passed, 252 s
   PASS  constrained  26 of 26 items passed, 255 s
   PASS  sdc          34 of 34 items passed, 255 s
   PASS  exceptions   3 of 3 items passed, 256 s
   PASS  frozen       9 of 9 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 372 s
   PASS  gatesim      24 of 24 items passed, 482 s
   PASS  power        4 of 4 items passed, 751 s
   PASS  routing      4 of 4 items passed, 832 s
   PASS  ir           2 of 2 items passed, 894 s
   PASS  rtl          7 of 7 items passed, 1319 s
   PASS  lvs          25 of 25 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 4462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS das_demod_1_1: 31 passed; not applicable: levels, faults, record

The own checks that ``make signoff`` ran after it ended ``START CHECK
PASS``, ``SCAN SHIFT PASS``, ``BIST NETLIST PASS``, ``RESET XCHECK PASS``,
``FLOORPLAN CHECK PASSED``, ``CLOCK INSERTION PASS``, ``TM2 SPACING PASS``
and ``MASK CHECK PASS``, and ``DECAP AND SPARE FAIL: 1046 cells beyond 150
um of a spare group, farthest 231.4 um`` (Spares used, below). The make
target therefore ended with an error, as it must while a check fails.

The release run, ``signoff run signoff/das_demod_1_1.toml --release --out
build/signoff/release`` on the same build, with the locked limits beside
the clone::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 31 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  grid         11 of 11 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  crossings    10 of 10 items passed, 182 s
   PASS  electrical   28 of 28 items passed, 182 s
   PASS  slack        63 of 63 items passed, 192 s
   PASS  corners      15 of 15 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  macros       11 of 11 items passed, 226 s
   PASS  constrained  26 of 26 items passed, 255 s
   PASS  sdc          34 of 34 items passed, 256 s
   PASS  clocks       18 of 18 items passed, 256 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  frozen       9 of 9 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  routing      4 of 4 items passed, 838 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  rtl          7 of 7 items passed, 1302 s
   PASS  lvs          25 of 25 items passed, 1546 s
   PASS  drc          3 of 3 items passed, 1771 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 726 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS das_demod_1_1: 32 passed; not applicable: levels, faults

It began at 03:01 and ended at 03:31, beside the end of ``rel11``'s mask
check and the CI test command. ``lock`` compared the locked limits,
``frozen`` was applicable and passed, and ``record`` compared the figures
with ``runs/signoff.csv``, which ``rel11`` wrote. Its DRC left out the
kit's extra rules, as its note says. The DRC of ``rel11``'s own sign-off
carried no such note and took 4,462 s.

Frozen figures
--------------

The sign-off command's ``frozen`` check compares the final database with
the rebuilt release 1.0 database (``[frozen]`` keeps the base layers,
placement, pins, pin order and outline, and holds TopMetal1, TopMetal2,
TopVia1 and TopVia2 as released):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 0
   * - ``cells_removed``
     - 0
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 29

``frozen`` passed 9 of 9 items. No clock tree item is kept, so the new
clock sink on ``clknet_leaf_404_core_out_clk_regs`` needs no ``except``.

The start check (``make check-start``) passed on the rebuilt start: its
spare list and pinout equal the committed ``doc/spares.csv`` and
``doc/pinout.csv``, and its ``final.def`` has the SHA-256 of run
``close3``'s, the release 1.0 layout.

Masks changed
-------------

The own mask check (``make check-masks``) XORs every layer and datatype of
release 1.0's and 1.1's GDS:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - XOR area (um2)
     - XOR shapes
   * - Metal1.drawing
     - 8/0
     - 0.149
     - 9
   * - Metal2.drawing
     - 10/0
     - 223.567
     - 134
   * - Metal2.filler
     - 10/22
     - 4,914.749
     - 856
   * - Via1.drawing
     - 19/0
     - 1.329
     - 39
   * - Via2.drawing
     - 29/0
     - 5.464
     - 153
   * - Metal3.drawing
     - 30/0
     - 425.733
     - 67
   * - Metal3.filler
     - 30/22
     - 1,643.413
     - 465
   * - Via3.drawing
     - 49/0
     - 0.361
     - 10
   * - Metal4.drawing
     - 50/0
     - 14.475
     - 6
   * - Metal4.filler
     - 50/22
     - 410.625
     - 57
   * - Via4.drawing
     - 66/0
     - 0.144
     - 4
   * - Metal5.drawing
     - 67/0
     - 81.800
     - 2
   * - Metal5.filler
     - 67/22
     - 867.028
     - 77

``MASK CHECK PASS: 57 layers compared``, in 729 s. Every layer below
Metal1 (Activ, GatPoly, Cont, the implants and wells, fill included),
Metal1's fill, TopMetal1, TopMetal2, TopVia1, TopVia2 and every pin and
text layer are unchanged, so the masks made again are Metal1 to Metal5,
Via1 to Via4 and the metal fill of Metal2 to Metal5.

Spares used
-----------

Thirteen spare cells in four groups, chosen by ``eco/patch.tcl`` and marked
in ``doc/spares_1_1.csv``:

.. list-table::
   :header-rows: 1

   * - patch cell
     - function
     - spare cell
   * - ``flag``
     - ``faded_flag``, clocked from leaf ``clknet_leaf_404_core_out_clk_regs``, reset from the core reset (``net14027``)
     - ``spare_79_flop``
   * - ``next``
     - flag input, set or kept: NAND of ``set_n`` and ``keep_n``
     - ``spare_88_nand2_0``
   * - ``keep_n``
     - NAND of the flag and ``clear_n``
     - ``spare_79_nand2_0``
   * - ``set_n``
     - NAND of ``rec_valid`` and the record's fade flag (``write_word[56]``, merged with ``rec_quality[7]``)
     - ``spare_95_nand2_0``
   * - ``set_repeat``, ``set_repeat_n``
     - inverter pair halfway along the 627 um of ``set_n``
     - ``spare_87_inv_0``, ``spare_87_inv_1``
   * - ``status_write``
     - NOR of release 1.0's ``write_event`` and STATUS address decodes (inverted)
     - ``spare_88_nor2_0``
   * - ``clear_n``
     - NAND of ``status_write`` and ``hold_data[4]``
     - ``spare_88_nand2_1``
   * - ``faded_n``
     - the flag inverted
     - ``spare_79_inv_1``
   * - ``status_faded``
     - NOR of the STATUS decode (inverted) and ``faded_n``
     - ``spare_79_nor2_0``
   * - ``status_faded_n``
     - ``status_faded`` inverted
     - ``spare_88_inv_0``
   * - ``read_faded``
     - NOR of the read event (inverted) and ``status_faded_n``
     - ``spare_88_nor2_1``
   * - ``read_select``
     - ``read_word[4]``'s input: release 1.0's next value, or 1 when STATUS is read with the flag set
     - ``spare_88_mux2``

Groups 79, 87, 88 and 95 are no longer complete and unused. Counted over the
other 124 groups, 1,046 cells lie beyond 150 um of a group, the farthest 231.4 um (own check,
``DECAP AND SPARE FAIL``). Release 1.0 had every cell within 142.9 um of
one of its 128 groups. The miss is listed in ``signoff/pending``.

Main figures against the targets
--------------------------------

All from ``rel11`` (sign-off command, or the own check named), beside
release 1.0's run ``close3``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - setup, operation, slow corner
     - 10 ns period
     - +0.113 ns
     - +0.113 ns
   * - hold, fast corner, every mode
     - 0 ns after 50 ps uncertainty
     - +0.050 ns
     - +0.050 ns
   * - clock insertion from the pad, slow corner (own check)
     - 3.5 ns
     - 3.477 ns ``adc_clk``, 3.274 ns ``scan_clk``
     - 3.479 ns ``adc_clk``, 3.276 ns ``scan_clk``
   * - port skew of the test modes
     - 1.2 ns
     - 0.38 ns
     - 0.38 ns
   * - static IR drop at the workload's power
     - 1.6%
     - 0.54% (6.5 mV) at 110.0 mW
     - 0.54% (6.5 mV) at 109.9 mW
   * - DRC, LVS
     - clean
     - 0 markers counted, LVS 25 of 25
     - 0 markers counted, LVS 25 of 25
   * - decap (own check)
     - 5% of cell area
     - 5.45%
     - 5.45%
   * - spare reach (own check)
     - 150 um
     - 142.9 um, 128 groups
     - 231.4 um over 124 unused groups, 1,046 cells beyond (not met)
   * - latency, position rate
     - 47 cycles, 8 cycles
     - 43 cycles, 8 cycles
     - 43 cycles, 8 cycles
   * - mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - size
     - about 31,000 cells
     - 73,797 logic cells
     - 74,265 logic cells (not met; the sign-off size check passes at 93,000)

The netlist simulations on release 1.1's final netlist passed: scan shift
through the four chains of release 1.0 at 25 MHz, BIST over SPI with the
kit's models and with the faulty model, and the four-state reset. The
committed ``doc/pinout.csv`` and ``doc/spares_1_1.csv`` equal the built
ones (``rebuilt``, 2 of 2).

Not run or not checked
----------------------

As the sign-off command's notes on ``rel11`` say, and as for release 1.0
(``runs/release_1_0.rst``):

* LVS and DRC read the SRAM macros, the pad cells, the bond pads and the
  pad fillers as black boxes.
* The antenna check could not judge the inputs of the bond pad and of
  ``sg13g2_IOPadOut16mA``.
* Equivalence was compared with ``scan_en`` and ``test_mode`` at 0 only,
  and 203 of 23,808 compare points of the RTL comparison rest on 20,000
  random cycles.
* The crossing check did not search the shift mode or the scan paths.
* IR drop is static, with ideal supplies at the core pads. Power leaves out
  glitches.
* The kit's extraction rules are nominal, and the slow and fast corners
  scale capacitance by 1.12 and 0.88.
* No bench toggles ``scan_clk``. Five mutants survive, as in release 1.0,
  and none of those drawn lies in the new logic. The bench's checks of
  ``STATUS.faded`` were seen failing on three hand-made changes of the new
  logic (a clear that wins over the set, a flag that is not sticky, and
  one that ``CONTROL.restart`` clears).

And of the project's own:

* The register comparison (``eco/compare_registers.py``) is a signature on
  4,096 random patterns, not a proof. A NAND2 of the 1.1 netlist's
  configuration decode made a NOR2 changed no register's signature, which
  was not investigated further. Its bad input in ``make
  eco-compare-fault`` is a tied register input instead.
* Scan does not test the ``STATUS.faded`` flop or the twelve gates around
  it.
* The spare reach after the ECO is not met (above).
* The stricter copy of the kit's antenna deck that counts no diode (the
  probe of release 1.0) ran once on ``rel11``'s ``final.gds`` outside
  ``make signoff``: 31 rule categories, 0 markers, 41 minutes. It is a
  probe, not a check of the project, since it was not shown failing on a
  bad input.
* No ATPG pattern set or stuck-at fault coverage is produced.
* Nothing here rests on silicon.
