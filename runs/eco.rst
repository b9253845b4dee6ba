ECO on the routed database
==========================

``flow/11_eco.tcl`` is the last stage before fill and GDS. It extracts the
routed database (in a session of its own, see below), repairs slew and load,
setup by sizing and hold at the fast corner, legalizes the new and resized
cells around the others, tops up the spare groups, takes the wires off every
net on a changed cell, and routes those nets again with antenna rounds. Its
first trial ran on run ``int2``'s detailed route (variant ``ecotest``, 4
threads).

Two faults came up
------------------

* The first trial stopped in the router with ``DRT-1010 Unsupported
  non-orthogonal wire ... layer Metal3 on net outdly_out_data619237``. The
  net had not been touched: the extraction earlier in the session had
  rewritten the wires. Extraction now runs in its own process
  (``flow/extract.tcl``) and the ECO session only reads the SPEF.
* ``repair_design`` sees the nets that it creates without parasitics
  (``EST-0027``) and put a ``sg13g2_buf_1`` wire buffer on the address bus of
  history macro 1, whose input then read 0.82 ns of slew against 0.60 ns
  after routing (0.63 ns before the ECO). Its buffers are now of drive 4
  and more. The report after the ECO also stopped in that session with
  ``STA-0521`` and runs on a fresh extraction in ``flow/routed_report.tcl``.

Figures
-------

Flow extraction (one model for both corners) of ``ecotest``, before and
after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst ``adc_clk`` setup, slow corner
     - +0.21 ns
     - +0.29 ns
   * - worst ``adc_clk`` hold, fast corner
     - +0.01 ns
     - +0.08 ns
   * - SRAM output load over the limit
     - 2 pins (history macro 4)
     - none
   * - SRAM address slew over the limit
     - 1 pin, 0.63 ns
     - 4 pins, up to 0.82 ns (the buf_1 above)
   * - cells new, resized or moved / nets routed again
     -
     - 101 / 205
   * - run time
     -
     - 35 min, three detailed routes of 5 to 12 min each

.. code-block:: none

   Found 7 endpoints with setup violations.
       final |       0 |       3 |        0 |      0 |     2 |    +0.0% |    0.318 |        0.0 |        0.0 |      0 |
   Found 101 endpoints with hold violations.
       final |       0 |      81 |            0 |    +0.0% |   0.080 |   0.000 | ...integrator1[25]$_DFF_PN0_/SCD
   ECO: 101 cells new, resized or moved, 205 nets to route again

The setup margin of 0.3 ns and hold margin of 0.08 ns stand for the
difference between this extraction and sign-off's corner parasitics: on
``int2`` sign-off read setup 0.25 ns worse (-0.038 ns against +0.21 ns) and
12% more wire capacitance at the slow corner. Sign-off of the ECO's own
database was not run; the clean-checkout run carries the ECO into sign-off
(``runs/signoff.rst``).
