Release 1.2
===========

Release 1.2 of ``das_demod`` has release 1.1's function, pinout and die and
is built again on all layers, with clock gates after the decimation and in
the register block, a new clock tree and a routed ECO for setup
(``doc/changes.rst``). It is the design, flow and committed views of commit
8e8772f, built by ``make signoff`` in run ``r12b`` and passed by the
sign-off command there and in its release run.

Verdicts
--------

Run ``r12b``: a fresh clone of 8e8772f, beside the locked files, ran ``make
signoff SIGNOFF_ARGS=--record FLOW_THREADS=8``, which built the chip from
synthesis to GDS and views and ran the sign-off command and the own
checks::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 28 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  grid         11 of 11 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  crossings    10 of 10 items passed, 178 s
   PASS  electrical   28 of 28 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  corners      15 of 15 items passed, 184 s
   PASS  slack        63 of 63 items passed, 188 s
   PASS  macros       11 of 11 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  clocks       18 of 18 items passed, 258 s
   PASS  constrained  26 of 26 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 259 s
   PASS  sdc          34 of 34 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 403 s
   PASS  power        4 of 4 items passed, 770 s
   PASS  routing      4 of 4 items passed, 861 s
   PASS  ir           2 of 2 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1465 s
   PASS  lvs          25 of 25 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 4744 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS das_demod: 30 passed; not applicable: frozen, levels, faults, record

The own checks that ``make signoff`` ran after it ended::

   SCAN SHIFT PASS
   BIST NETLIST PASS: kit models pass, faulty model fails with the expected BIST_FAIL bits
   RESET XCHECK PASS: no control output X or Z after reset
   FLOORPLAN CHECK PASSED
   CLOCK INSERTION PASS
   DECAP AND SPARE PASS
   TM2 SPACING PASS

The release run, ``signoff run signoff/das_demod.toml --release --out
build/signoff/release`` on the same build::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  grid         11 of 11 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  electrical   28 of 28 items passed, 175 s
   PASS  crossings    10 of 10 items passed, 184 s
   PASS  corners      15 of 15 items passed, 186 s
   PASS  slack        63 of 63 items passed, 187 s
   PASS  macros       11 of 11 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 238 s
   PASS  constrained  26 of 26 items passed, 250 s
   PASS  clocks       18 of 18 items passed, 250 s
   PASS  sdc          34 of 34 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 326 s
   PASS  power        4 of 4 items passed, 694 s
   PASS  routing      4 of 4 items passed, 775 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 1336 s
   PASS  lvs          25 of 25 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1748 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler10000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400, sg13g2_Filler4000, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 726 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS das_demod: 31 passed; not applicable: frozen, levels, faults

It began at 08:38 and ended at 09:10, during the end of ``r12b``'s own
checks. ``lock`` compared the locked files and ``record`` compared the
figures with ``runs/signoff.csv``, which ``r12b`` wrote. Its DRC left out
the kit's extra rules, as its note says; the DRC of ``r12b``'s own sign-off
carried no such note and took 4,744 s.

The targets of the release, with release 1.1's figures beside them, are the
README's table. Every one is met but the size of about 31,000 cells (71,898
logic cells, as before well above the plan; the sign-off size check passes).

Clock tree
----------

The own insertion check on the final database, with the sign-off run's
parasitics, one mode and corner at a time::

   Clock func slow adc_clk: 7167 sinks, late insertion delay 1.910 to 2.739 ns from the pad, latest at u_core.u_channelizer.freq[1].u_cic_q.comb1[29]$_DFF_PN0_/CLK (limit 3.20 ns)
   Clock func slow spi_sck: 83 sinks, late insertion delay 2.002 to 2.017 ns from the pad, latest at u_core.u_spi_regs.u_frame.hold_data[15]$_DFFE_PN0P_/CLK (limit 3.20 ns)
   Clock shift slow scan_clk: 7250 sinks, late insertion delay 1.899 to 2.728 ns from the pad, latest at u_core.u_channelizer.freq[1].u_cic_q.comb1[29]$_DFF_PN0_/CLK (limit 3.20 ns)
   Clock capture slow scan_clk: 7250 sinks, late insertion delay 1.899 to 2.728 ns from the pad, latest at u_core.u_channelizer.freq[1].u_cic_q.comb1[29]$_DFF_PN0_/CLK (limit 3.20 ns)

The tree's structure, its trials and its figures at each stage are in
``runs/clock_tree.rst``.

Power
-----

Power at the workload is 84.9 mW against 109.9 mW for release 1.1, of
which the clock network takes 15.7 mW (31.2) and the flops 22.0 mW
(29.2). The groups, the split by unit and cell type and the own estimate at
the tree stage are in ``runs/power.rst``.

Scan chains
-----------

Four chains of 1,810 flops take all 7,240 flops, ``STATUS.faded`` included,
and the 93 clock gates pass the clock while ``scan_en`` is high
(``runs/test_modes.rst``). The own scan shift simulation on the final
netlist::

   Shifting 1898 cycles at 25 MHz, chains of 1810, 1810, 1810 and 1810 flops
   Chain 0: output equals input delayed by 1810 cycles
   Chain 1: output equals input delayed by 1810 cycles
   Chain 2: output equals input delayed by 1810 cycles
   Chain 3: output equals input delayed by 1810 cycles

Utilization
-----------

The core keeps release 1.1's outline, 2,682.24 x 2,063.88 um. The floorplan
stage planned 52.6% in it from the synthesized cells (1,264,930 um2 of
standard cells with scan and an allowance of 18% for the tree and repair,
and 1,649,354 um2 of macros), and the sign-off run measured 52.3% on the
final layout, inside 51% to 55%. At 53% the planned cells would need
5,498,649 um2, an outline of 2,673.6 x 2,056.6 um, so no new outline is
needed.

Not run or not checked
----------------------

* The sign-off command's mutants draw 30 and 20 mutants over the whole RTL;
  none of the survivors lies in logic new in release 1.2 but one
  (``write_event`` stuck at 1 in the register block's read-back copies),
  which ``doc/verification.rst`` explains. No test was added for it, since
  the locked bench holds.
* The clock tree record's figures at the tree and routed stages come from run ``r12a``, whose flow up to the routed ECO has the same inputs and thread count as ``r12b``'s; the tree-stage clock reports of the two runs are equal.
* The own power estimate at the tree stage matches registers and clock tree
  by name and propagates the logic's activity, which it overstates; only
  its registers-and-tree subtotal was used.
* The test command passed 6 of 6 steps in fresh clones of 2e80689 and
  637aa3b, which hold the design and flow of 8e8772f.
