Power
=====

This record compares the power of releases 1.1 and 1.2 at the workload, as
the sign-off command measures it: the bench's workload run simulated on the
final netlist, pin activity from that simulation, the typical corner
(1.20 V, 25 C), the extracted parasitics and 10 pF on every output pad.
Release 1.1's figures come from run ``rel11`` (sign-off at commit bc59c98),
release 1.2's from run ``r12b`` (sign-off at commit 8e8772f).

.. list-table:: Power groups at the workload (864.3 us)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - total (``power_mw``)
     - 109.9 mW
     - 84.9 mW
   * - internal (``internal_power_mw``)
     - 64.6 mW
     - 45.1 mW
   * - switching (``switching_power_mw``)
     - 45.2 mW
     - 39.8 mW
   * - leakage (``leakage_power_mw``)
     - 0.027 mW
     - 0.026 mW
   * - clock network (``clock_power_mw``)
     - 31.2 mW
     - 15.7 mW
   * - sequential (flops) (``sequential_power_mw``)
     - 29.2 mW
     - 22.0 mW
   * - combinational (``combinational_power_mw``)
     - 18.6 mW
     - 16.3 mW
   * - macros (SRAMs) (``macro_power_mw``)
     - 6.6 mW
     - 6.6 mW
   * - pads (``pad_power_mw``)
     - 24.3 mW
     - 24.3 mW

The target of release 1.2 is 97.0 mW at most, a goal of the sign-off
configuration (``power_mw``).

Where the power went
--------------------

``scripts/power_units.py`` splits each run's instance table
(``power/instances.tsv``) by unit. Registers, macros, pads and clock tree
cells belong to a unit by name, and a logic cell to the unit of the first
register or macro that its output reaches. The clock tree holds the gates,
tree buffers and clock muxes.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - clock tree
     - 31.17
     - 15.72
   * - channelizer
     - 30.25
     - 30.23
   * - pads
     - 24.34
     - 24.34
   * - CORDIC
     - 5.81
     - 1.24
   * - history SRAMs
     - 5.41
     - 5.42
   * - conjugate product
     - 4.26
     - 3.24
   * - phase SRAMs
     - 2.74
     - 2.74
   * - SPI and registers
     - 1.86
     - 0.07
   * - combiner
     - 1.80
     - 0.95
   * - unwrap
     - 1.54
     - 0.27
   * - BIST
     - 0.27
     - 0.27
   * - framer
     - 0.23
     - 0.23
   * - unreached
     - 0.17
     - 0.19
   * - other registers
     - 0.02
     - 0.01

.. list-table:: Largest cell types, release 1.1 and release 1.2 (mW)
   :header-rows: 1

   * - cell
     - instances, 1.1
     - power, 1.1
     - instances, 1.2
     - power, 1.2
   * - ``sg13g2_sdfrbpq_1``
     - 7,235
     - 29.16
     - 7,239
     - 21.99
   * - ``sg13g2_buf_16``
     - 1,989
     - 27.56
     - 1,282
     - 6.53
   * - ``sg13g2_IOPadOut16mA``
     - 12
     - 24.28
     - 12
     - 24.28
   * - ``sg13g2_buf_8``
     - 0
     - 0.00
     - 724
     - 7.22
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 8
     - 4.37
     - 8
     - 4.37
   * - ``sg13g2_buf_4``
     - 2,035
     - 2.98
     - 1,963
     - 1.92
   * - ``sg13g2_nand2_1``
     - 12,899
     - 2.56
     - 12,750
     - 2.38
   * - ``sg13g2_buf_1``
     - 4,070
     - 2.33
     - 3,913
     - 1.93
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 2
     - 2.23
     - 2
     - 2.23
   * - ``sg13g2_xnor2_1``
     - 5,887
     - 2.21
     - 5,974
     - 1.92

In release 1.1 the clock network drew 31.2 mW, most of it in 1,005 cluster
buffers of sg13g2_buf_16, at about 20 uW each, whose internal power at
100 MHz is four times that of sg13g2_buf_4 for a load of eight clock pins.
The flops drew 29.2 mW, mostly clock-pin power, and the 1,876 flops after
the decimation and the 513 of the register block took a clock edge every
cycle although they load at most once in eight cycles or on register writes.
Release 1.2 drives the clusters with sg13g2_buf_8, leaves out the tree
builder's dummy loads, and puts those registers behind 33 clock gates, which
also stop the logic behind them from toggling between positions
(``runs/clock_tree.rst``, and the chip specification, Clocks and resets).

The output pads, 24.3 mW in both releases, drive the board's 10 pF at
100 MHz on ``out_clk`` and at the data rate on ``out_data``, ``out_valid``
and ``out_frame``, and are set by the interface. The channelizer's mixers,
CIC integrators and NCOs take a new sample every cycle and are not gated.

Three-frequency part
--------------------

``das_demod_f3`` at its workload (three live frequencies, full-scale input,
range 2,048, records every 6 cycles), by the same method, from run
``f3e``'s sign-off, beside ``das_demod``'s run ``r12b``:

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - ``das_demod`` (``r12b``)
     - ``das_demod_f3`` (``f3e``)
   * - total
     - 84.9
     - 79.6
   * - pads
     - 24.34
     - 28.02
   * - channelizer
     - 30.23
     - 23.52
   * - clock tree
     - 15.72
     - 12.75
   * - history SRAMs
     - 5.42
     - 5.02
   * - phase SRAMs
     - 2.74
     - 3.40
   * - conjugate product
     - 3.24
     - 3.14
   * - CORDIC
     - 1.24
     - 1.62
   * - combiner
     - 0.95
     - 0.92
   * - unwrap
     - 0.27
     - 0.36
   * - framer
     - 0.23
     - 0.32
   * - BIST
     - 0.27
     - 0.25
   * - SPI and registers
     - 0.07
     - 0.08

.. list-table:: Largest cell types of ``das_demod_f3`` (mW)
   :header-rows: 1

   * - cell
     - instances
     - power
   * - ``sg13g2_IOPadOut16mA``
     - 12
     - 27.95
   * - ``sg13g2_sdfrbpq_1``
     - 5,982
     - 18.21
   * - ``sg13g2_buf_16``
     - 1,096
     - 7.10
   * - ``sg13g2_buf_8``
     - 549
     - 4.28
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 6
     - 4.21
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 2
     - 2.88
   * - ``sg13g2_nand2_1``
     - 10,869
     - 1.90

The channelizer, the flops and the clock tree shrink with the fourth
frequency. The output pads and the memories per position take more: a
record leaves every 6 cycles instead of 8, so ``out_data`` toggles a third
more often, and each history and phase macro is accessed once a position.

Own estimate at the tree stage
------------------------------

``scripts/power_estimate.tcl`` estimates the power of a placed or routed
database with OpenROAD, on the activity of an earlier sign-off run's
workload (its ``activity/activity.tcl``), matched by pin name, and gives the
clock tree the clock's rate and each gated branch its gate enable's duty.
Run on release 1.1's final database with its sign-off extraction, and every
pin matched, it gives 109.5 mW against the sign-off's 109.9 mW. A new
synthesis renames the logic cells, so for release 1.2 only the registers and
macros are matched by name and the logic between them gets propagated
activity, which overstates it (181.2 mW in all on release 1.1's final
database). The subtotal of registers, clock gates and clock tree cells does
not depend on that and is the one compared:

.. list-table:: Own estimate, placement parasitics, tree stage (8_cts.odb), mW
   :header-rows: 1

   * - database
     - registers
     - clock tree and gates
     - together
   * - release 1.1 (``rel11``)
     - 29.0
     - 29.3
     - 58.3
   * - release 1.2 (``r12a``)
     - 22.9
     - 13.3
     - 36.1

The 22.2 mW that the estimate saves at the tree stage compare with
25.0 mW saved at sign-off.

Not done or not checked
-----------------------

* The kit offers one threshold voltage, so there was no swap of cells by
  slack. Leakage is 0.026 mW.
* The estimate's logic figure is propagated, not simulated, and is not used.
* The channelizer, 30 mW in both releases, was not changed.
