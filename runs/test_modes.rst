Test-mode repair and the SPI tree
=================================

Run ``int3`` took run ``int2``'s global placement (RTL 7fa41e6) through the
new post-tree stages: spare flops with their clock pins tied, hold repair in
capture mode, and a delay on the SPI tree for the test modes. Figures are
the flow's own, at global route (``make do-repair do-route-global
FLOW_VARIANT=int3``, 8 threads), on placement or global-route parasitics.
The same stages in the clean checkout (run ``base``) repeated the figures of
the post-tree repair to the picosecond.

Capture mode
------------

The first sign-off of ``int2`` missed hold in capture mode by 0.40 ns, from
``scan_en`` into the scan-enable pins: the tester may change ``scan_en`` at
the ``scan_clk`` edge (minimum input delay 0 ns), and the pins are clocked
about 2.9 ns after it. ``flow/9_test.tcl`` now repairs hold in capture mode
after shift mode.

.. code-block:: none

   Found 2214 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.746 | -232.172 | u_core.g_iq[0].u_sram.dout[27]$_DFFE_PN0P_/SCE
       final |       0 |       7 |            0 |    +0.0% |   0.050 |   0.000 | u_core.u_channelizer.freq[0].u_nco.phase[21]$_DFF_PN0_/SCD
   Inserted 7 hold buffers.

The seven cells sit at the root of the ``scan_en`` tree.

SPI tree in the test modes
--------------------------

In the test modes ``rst_n`` and ``scan_en`` reach every flop, so sign-off
counts all 7,238 flops for the port skew limit of 1.2 ns, and the 83 SPI
flops were 1.43 ns early on ``int2``. Three ways of delaying them were tried.
Each delay cell in front of the SPI flops in test mode costs hold delay on
``spi_mosi``, whose tester input may change at the clock edge, and that
delay lies on the same path as the functional SPI input, which has 4 ns
from the host's falling-edge launch to the next rising edge.

.. list-table::
   :header-rows: 1

   * - delay on the SPI tree
     - SPI flops behind the core mean, slow corner
     - worst ``spi_sck`` setup at global route
   * - none (run ``int2``)
     - 1.43 ns (sign-off)
     - +0.95 ns
   * - at the SPI mux output, to the full core mean
     - 0.06 ns (placement estimate, corners mixed)
     - -0.25 ns
   * - at the mux's ``scan_clk`` input, to the full core mean
     - 0.07 ns (placement estimate, corners mixed)
     - -1.85 ns
   * - at the mux's ``scan_clk`` input, stopped 0.8 ns short
     - 0.79 ns (placement estimate)
     - -0.52 ns

The failing path is ``spi_mosi`` into ``u_frame.read_frame``: four
``sg13g2_dlygate4sd3_1`` of hold delay (1.5 ns at the fast corner, 3.4 ns at
the slow one) between the pad and the flop. The pad alone takes 0.85 ns at
the slow corner and 0.06 ns at the fast one, so hold delay sized at the fast
corner costs more than twice as much at the slow one.

The flow keeps the last row, which leaves 0.4 ns of the port skew limit for
the routed tree, and takes the functional budget back in the ECO: buffers on
the mux's ``spi_sck`` input delay the SPI flops in operation alone, lent by
``spi_miso``, which has 12 ns of setup slack. On ``int3``'s global route
(placement parasitics) four buffers gave the SPI group +0.33 ns and left
``spi_miso`` 11.2 ns.

What was not checked here: the port skew itself comes from sign-off on the
routed chip (``runs/signoff.rst``), not from these placement estimates.

Release 1.1
-----------

The ``STATUS.faded`` flop of release 1.1 is the spare ``spare_79_flop``, an
``sg13g2_dfrbpq_1`` without a scan input, wired by the metal-only ECO. It is
on no chain, and the four chains keep the 7,238 flops and the order of
release 1.0, so the scan shift simulation of release 1.1 uses release 1.0's
chain report. Scan cannot load or observe the flop, so stuck-at faults of
the flop and of the twelve spare gates between it and the scan flops
(``read_word[4]`` takes its value through the new read select) are not
tested by scan. The flop is clocked from a core tree leaf, so ``scan_clk``
clocks it in the test modes like every other flop, and the timing of the
test modes covers its paths.

Release 1.2
-----------

Release 1.2 is synthesized and scanned whole, so ``STATUS.faded`` is a scan
flop like the others. The scan stage of run ``r12a`` (and of the release run,
which repeats it at the same thread count) cut the 7,240 flops into four
chains of 1,810, with the 83 flops on the SPI clock at the end of chain 3::

   Scan chain 0: 1810 flops, 0 on the SPI clock, from adc_data0 to u_core.g_scan_out\[0\].u_exit
   Scan chain 1: 1810 flops, 0 on the SPI clock, from adc_data1 to u_core.g_scan_out\[1\].u_exit
   Scan chain 2: 1810 flops, 0 on the SPI clock, from adc_data2 to u_core.g_scan_out\[2\].u_exit
   Scan chain 3: 1810 flops, 83 on the SPI clock, from adc_data3 to u_core.g_scan_out\[3\].u_exit

Of the 7,240 flops, 4,690 sit behind the 93 clock gates, whose test enable
is ``scan_en``. Shift mode holds ``scan_en`` at 1 by case analysis, so the
gates pass the clock, and capture mode takes it as a tester input timed
against ``scan_clk``, so the gates' enable paths are timed as well. The own
scan shift simulation shifts all four chains through the gates on the final
netlist (``runs/release_1_2.rst``).
