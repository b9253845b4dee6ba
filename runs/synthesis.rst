Synthesis
=========

First full synthesis
--------------------

The first synthesis with every unit in ``rtl/`` ran on 2026-12-24 at 23:17 UTC
from the working tree on top of commit ec5d0a9 (the units were not committed
yet). It used ORFS with ``flow/config.mk``: flat, ``ABC_AREA = 1``, the pad
cells in ``DONT_USE_CELLS``, and the typical Liberty of the kit. Yosys took
1 min 34 s (``make synth``).

.. code-block:: text

   Chip area for module '\das_demod': 3836675.518400
     of which used for sequential elements: 292512.124800 (7.62%)

Of that area, 0.79 mm2 is the 55 pads and 1.65 mm2 the ten SRAM macros. The
flat netlist has 122,095 standard cells, of which 60,995 are buffers that ABC
leaves behind. The floorplan stage removes them (``remove_buffers``), which
leaves 61,092 cells and 819,650 um2, plus 1,318 tie cells, one for each tied
pin (``RSZ-0026 Removed 61001 buffers``). There are 5,971 flops.

Cells per unit
--------------

The counts come from a second run of the same RTL (``make units``, 23:20 UTC)
that keeps every module (``SYNTH_HIERARCHICAL = 1``), summed over each unit's
submodules by ``flow/unit_cells.py``. Keeping the hierarchy stops optimization
across module ports, so the totals are higher than the flat run's. Area is
standard cells only, buffers included.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - without buffers
     - flops
     - area (um2)
   * - channelizer
     - 1
     - 42,358
     - 40,802
     - 3,492
     - 528,098
   * - conj_product
     - 1
     - 6,415
     - 5,939
     - 294
     - 73,283
   * - combiner
     - 1
     - 3,892
     - 3,698
     - 204
     - 45,850
   * - cordic
     - 1
     - 12,025
     - 11,785
     - 801
     - 143,365
   * - unwrap
     - 1
     - 2,470
     - 2,246
     - 362
     - 36,095
   * - framer
     - 1
     - 203
     - 194
     - 36
     - 3,166
   * - spi_regs
     - 1
     - 2,443
     - 2,275
     - 513
     - 41,433
   * - mbist
     - 1
     - 650
     - 631
     - 49
     - 8,021
   * - sram_iq (wrappers)
     - 8
     - 2,288
     - 2,152
     - 264
     - 29,713
   * - sram_phase (wrappers)
     - 2
     - 1,048
     - 986
     - 130
     - 13,983
   * - clock_mux
     - 2
     - 2
     - 2
     - 0
     - 40
   * - reset_sync
     - 1
     - 7
     - 7
     - 2
     - 145
   * - das_demod
     -
     - 73,821
     - 70,733
     - 6,147
     - 923,371

The channelizer holds 57% of the logic, most of it in its eight mixers and
eight CIC decimators. The chip has about twice the 31,000 cells that the
limits assume (``cells = 62000`` in the sign-off limits): the flat netlist
without buffers is already at 62,410 cells before scan, clock tree and
repair.

Number of frequencies
---------------------

The plan sets ``NUM_FREQ`` within 3 to 5 to come nearest to 31,000 cells.
After the timing changes of commit 88b3a2e and the channelizer commit after
it, a flat Yosys synthesis of the whole chip with the flow's adder map and ABC
area script was run once for each of F = 3 and F = 4 (``chparam -set NUM_FREQ
F das_core``, typical Liberty, 01:50 UTC):

.. list-table::
   :header-rows: 1

   * - F
     - standard cells
     - without ABC buffers
     - flops
     - history macros
   * - 3
     - 112,745
     - 64,059
     - 5,983
     - 6
   * - 4
     - 129,883
     - 73,944
     - 7,238
     - 8

Neither setting comes near 31,000 cells: the unit estimates of the plan were
about half of what the units need at 100 MHz (channelizer 15,000 planned
against about 34,000 built). F = 3 would save 13% of the cells and two macros,
and would drop one of the four frequencies that the requirements plan and that
the sustained workload uses, so ``NUM_FREQ`` stays 4. The size check of the
sign-off limits allows 1.5 times 62,000 cells.

Notes
-----

* Yosys warned of registers that drive a constant as well
  (``Drivers conflicting with a constant 1'0 driver``, on two 32-bit
  registers). Reading the same run's canonical RTLIL back with
  ``proc; opt_expr; check`` names them: ``$procdff$2481`` is the loop index
  ``m`` of ``conj_product`` (``rtl/conj_product.v``, the clocked process at
  line 162 of that revision) and ``$procdff$2631`` the loop index ``f`` of
  ``combiner`` (line 54). Each ``integer`` was declared once in its module
  and used as a ``for`` index both in a clocked process and in a
  combinational one, so ``proc`` made a register holding the index's final
  value (8 for ``m``, 4 for ``f``, hence the single bit at 1) beside the
  constant that the combinational process leaves on the same wire. The
  warning is harmless: the unrolled loops read the index only as
  constants, so the register has no load and ``opt_clean`` removed it, and no
  such flop is in the netlist. In the frozen RTL (commit 7fa41e6) the clocked
  loops use ``genvar`` blocks and only combinational processes use these
  indices, and the same check on that RTL gives no warning (``check``
  after ``read_slang`` of every file), nor does the synthesis log of run
  ``close1``.
* The RTL changed after this run (channelizer, mixer, conj_product, combiner,
  spi_frame). The later run is in the placement record.
