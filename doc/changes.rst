Release changes
===============

Release 1.0
-----------

Release 1.0 is the first release, the design, flow and views of commit
b0720f8, signed off on run ``close3``.

Release 1.1
-----------

Release 1.1 adds a summary of the records' fade flags to ``STATUS``, so that
the host learns that positions faded without reading every quality byte.
The ports, the output record, the other registers and the specified timing
are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``STATUS`` bit 4
     - reads 0, ignores writes
     - ``faded``: set by every record with its fade bit at 1, sticky, write 1 to clear, kept through ``CONTROL.restart`` and BIST, reset by ``rst_n`` (interface specification, Registers)
   * - ``ID``
     - 0xDA5D0104
     - 0xDA5D0104, unchanged, so host software for either release runs on both
   * - scan
     - every flop on one of four chains
     - the ``faded`` flop outside the chains (interface specification, Test mode)

The change is made as a metal-only ECO on release 1.0's layout. The new flop
and its gates are spare cells of release 1.0 (the flop is an
``sg13g2_dfrbpq_1``), and only the wiring on Metal1 to Metal5 changes, so
that only those masks are made again. A spare flop has no scan input, which
is why the new flop is not on a scan chain.

The sources of release 1.1 were the RTL and testbench of release 1.0 with
the patches in ``eco/`` applied (``make eco-sources`` at commit bc59c98).
Release 1.1 is the design, flow and views of commit bc59c98, signed off on
run ``rel11``.

Release 1.2
-----------

Release 1.2 has the function, ports, registers, ``ID`` and pinout of release
1.1, in the same die, and is built again on all layers. It draws less power
at the workload and keeps more margin on the clock insertion delay. Release
1.1's RTL and testbench are now the sources in ``rtl/`` and ``tb/``.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - what it gained (sign-off of run ``r12b``)
   * - clock gates on the registers of the conjugate product, combiner, CORDIC, unwrap and register block that load at most once in eight cycles or on register writes and reads: 33 gates, 2,242 flops (chip specification, Clocks and resets)
     - ``rtl/conj_product.v``, ``rtl/combiner.v``, ``rtl/cordic.v``, ``rtl/cordic_stage.v``, ``rtl/unwrap.v``, ``rtl/spi_regs.v``, ``rtl/das_core.v``
     - registers 29.2 to 22.0 mW; CORDIC 5.8 to 1.2 mW, unwrap 1.5 to 0.3 mW, register block 1.9 to 0.1 mW (logic included, ``scripts/power_units.py``)
   * - clock tree: sg13g2_buf_8 cluster buffers, no dummy loads, the core mux driving one buffer, a two-stage ``adc_clk`` trunk, late gates clocked from higher up the tree, balancing at the registers of mixed leaves
     - ``flow/8_cts.tcl``
     - clock network 31.2 to 15.7 mW; ``adc_clk`` insertion 3.479 to 2.739 ns at the slow corner
   * - routed ECO buffers the weak drivers of long nets on paths short of +0.12 ns and SRAM inputs near their slew limit
     - ``flow/11_eco.tcl``
     - setup +0.177 ns (first full run ``r12a`` without it: +0.017 ns, and one SRAM input over its slew limit)
   * - the core outline of release 1.1 is fixed rather than derived from the synthesized area
     - ``flow/settings.tcl``, ``flow/2_floorplan.tcl``
     - the same die and pad ring; utilization 52.3%
   * - ``STATUS.faded`` is a scan flop on a chain
     - synthesis and scan of the whole RTL
     - four chains of 1,810 flops, every flop on one

Power at the workload is 84.9 mW against 109.9 mW for release 1.1
(``runs/power.rst``). Latency (43 cycles, spread 0) and the position rate
(one every 8 cycles) are those of release 1.1, and the bench checks every
output byte as before.

Production test of release 1.2
------------------------------

Release 1.2 gains a production test without any change to its design,
layout or views: the stuck-at scan patterns, their chain test and their
coverage report are test views of release 1.2, made on its final netlist
(test specification). The generator is the project's own (``atpg/``, run
by ``make atpg``), and ``make signoff`` grades and simulates the committed
patterns after the sign-off command (``make patterns-check``).

.. list-table::
   :header-rows: 1

   * - item
     - figure (run ``a3``, ``runs/atpg.rst``)
   * - stuck-at test coverage, uncollapsed list of 540,706 faults
     - 98.02% (target 95%); fault coverage 96.81%
   * - patterns
     - chain test of 1,835 cycles, then 1,368 patterns (two of them reset patterns)
   * - scan time per die at 25 MHz
     - 99.2 ms

Release 1.3
-----------

Release 1.3 adds a second part, ``das_demod_f3``, the same chip at three
probe frequencies for shorter fiber (chip specification, Three-frequency
level). It is built from the RTL of ``das_demod`` with the define
``DAS_DEMOD_F3``, in a die of 3,166 by 2,607 um with the same 55 pads in the
same order.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - decimator record shift
     - 14 for every D
     - derived from F: 14 at D = 8, 13 at D = 6 (review row D2)
   * - ``das_demod``
     - 
     - release 1.2's function; its synthesized netlist, without source locations, is release 1.2's (``make synth-check``)
   * - ``das_demod_f3``
     - 
     - new: D = 6, 2,048 positions of 6 m, latency 41 cycles, ``ID`` 0xDA5D0103, eight SRAM macros, ``BIST_FAIL`` bits 6 and 7 for the phase macros
   * - build
     - one level
     - ``LEVEL=das_demod`` or ``LEVEL=das_demod_f3``, each in its own build folder; ``make signoff`` builds both
   * - routed ECO
     - 
     - buffers register clock pins over 150 ps of slew at the slow corner, which adds nothing on ``das_demod``

At F = 4 the shift is 14 as before, and the synthesized netlist of
``das_demod`` at release 1.3 equals run ``r12b``'s but for its source
locations. ``das_demod``'s layout, views and patterns are those of release
1.2. Its flow at release 1.3 was not run again from a clean checkout: the
flow changes of release 1.3 (macro rows by level, the outline setting, the
clock pin step of the routed ECO) are meant to leave it unchanged, and the
clock pin step's condition (150 ps) lies above release 1.2's worst clock
pin slew (137 ps at the slow corner), but a rebuild has not shown it.
