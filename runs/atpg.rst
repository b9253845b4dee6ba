Stuck-at ATPG of release 1.2
============================

The patterns were made on release 1.2's final netlist view ``das_demod.v``
(SHA-256 ``6332df4ef1ef1f5591555ba38a4bd063085fc123283a438ba5253b81caa03cd5``),
written by run ``r12b`` from a fresh clone of 8e8772f. The design did not
change: the patterns are test views of release 1.2.

Engine
------

The ATPG package on PyPI (fault-dft) is known on this kind of machine not to
finish 2,700 cells in four minutes, and was not tried on the chip. The
project has its own generator, in ``atpg/``:

- ``atpg/model.py`` reads the netlist and the kit's typical Liberty (cell
  functions), and writes a flat model: cells, nets, pads by function, SRAMs
  as black boxes.
- ``das_atpg`` (C++17, built by ``make atpg-bin``) builds two clock frames
  of the capture cycle, so that the clock gates' latches and the flops'
  clock edges are evaluated as logic, with three-valued simulation 64
  patterns or 64 faulty machines a word. It traces the chains, collapses
  equivalent faults, fault-simulates the chain test sequentially, generates
  random patterns with fault dropping, tops up with a SAT search per fault
  (CaDiCaL 1.7.4, Debian package ``libcadical-dev``), and compacts the set by
  fault simulation in reverse order.

The SAT model encodes the same three-valued logic as the simulator (two
literals a signal), so every SAT test is confirmed by fault simulation
before it is credited. A fault that has no test with the SRAM outputs
unknown is searched again with them free: a test then gives cause "needs a
known SRAM output", and none gives "proven untestable in the capture
cycle".

Runs
----

Every run used eight threads, seed 1 and the model of the netlist above.
The settings are those of ``atpg/atpg.mk``: a conflict limit of 20,000 a
SAT search and a SAT budget of 900 s. The engine prints no version of its
own, so a commit is its version. Run ``a3`` ran the source as it stood just
before commit ac6d831, which then added a faster node evaluation and
cleanups. Run ``a4``, ``make atpg`` with the engine of ac6d831, wrote the
same pattern file line for line, all but the command comment.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
     - time
   * - ``a1``
     - chain test and 40 blocks of random patterns, no SAT
     - 1,075 patterns, test coverage 96.34%, 12,115 faults not detected
     - 15.5 min; 3.6 min, with the same result, once the chain test's scan-enable faults were simulated on their own cone
   * - ``cordic``
     - the CORDIC's faults alone, all steps
     - CORDIC test coverage 99.39% at 2,000 conflicts a fault (831 SAT searches aborted)
     - 56 s, of which 41 s chain test
   * - ``a2``
     - the whole chip, all steps, 20,000 conflicts a fault
     - 2,233 patterns, test coverage 98.02%
     - 4.9 min
   * - ``a3``
     - ``make atpg`` on the netlist above: ``a2`` with compaction
     - 1,368 patterns, test coverage 98.02%, committed as ``atpg/das_demod.patterns.gz``
     - 6.5 min (324 s in the engine)
   * - ``a4``
     - ``make atpg`` again, engine of commit ac6d831
     - the same file as ``a3``
     - 279 s in the engine
   * - ``g3``
     - ``make atpg-grade``: the committed file graded again
     - no expected value differs from the engine's; test coverage 98.02%
     - 6 min

``make atpg`` has a time limit of 30 minutes, about five times run ``a3``.

Run ``a3``: the engine's lines
------------------------------

::

    Traced 7240 scan flops from pin to pin, longest chain 1810
    Faults: 540706 uncollapsed, 360339 collapsed
    Structural classes of 360339 collapsed faults: UU 6402, TI 3, AU 4816, left 349118
    Chain test: 1834 shift cycles after a reset, 7833 of 77664 nodes shift, 56097 faults in the
      shift paths, 8651 in the scan enable paths, 17087 never excited in shift
    Chain test: 55957 of 56097 shift path faults detected (152 s)
    Chain test: 8235 of 8651 scan enable faults detected (198 s)
    Random patterns: 284926 collapsed faults to target
    Block 0: 261344 detected, 64 patterns kept, 64 in all, 23582 left
    SAT done: 4064 tests, 899 untestable, 1684 need an SRAM output, 156 aborted, 0 not confirmed
    Compaction: 1368 of 2233 patterns kept
    TEST COVERAGE 98.02% uncollapsed

Coverage
--------

.. list-table::
   :header-rows: 1

   * - fault list
     - all
     - DT
     - DT-chain
     - PT
     - AU
     - TI
     - UU
     - RE
     - ND
     - test coverage
     - fault coverage
   * - uncollapsed
     - 540,706
     - 450,167
     - 73,307
     - 28
     - 10,390
     - 6
     - 6,660
     - 0
     - 148
     - 98.02%
     - 96.81%
   * - collapsed
     - 360,339
     - 282,194
     - 64,192
     - 18
     - 7,399
     - 3
     - 6,402
     - 0
     - 131
     - 97.87%
     - 96.13%

The table by unit is in the test specification (Coverage by unit).

Largest undetected groups
-------------------------

.. list-table::
   :header-rows: 1

   * - faults (uncollapsed)
     - class and unit
     - cause
   * - 6,370
     - AU, SRAM wrappers
     - the address, write data and control logic reaches only the macros' inputs
   * - 2,858
     - AU, SRAM wrappers
     - the capture registers behind ``A_DOUT`` and their select logic need a known macro output
   * - 1,094
     - AU, every unit
     - proven untestable by SAT in one capture cycle with the test-mode pins held (271 channelizer, 257 SRAM wrappers, 246 clock, reset and test, 151 CORDIC, the rest below 65 a unit)
   * - 148
     - ND, mainly CORDIC (126)
     - SAT search aborted at 20,000 conflicts, in the CORDIC's adder chains
   * - 40
     - AU, clock, reset and test
     - the ten clock buffers that feed only a macro's clock pin
   * - 28
     - PT, clock, reset and test
     - stuck at 1 in the ``out_clk`` branch of the tree: the clock gates below keep their latch's unknown power-up value, so the chain test sees an unknown at the scan output
   * - 28
     - AU, clock, reset and test and SPI
     - held by ``test_mode``, ``adc_clk`` or ``spi_sck`` at their test values

No fault is counted redundant: a SAT proof holds only under the test-mode
pin values, so the 1,094 proven faults count against the coverage. The 6,656
faults of the spare cells and the 4 of one buffer without a load are UU.

What was not done
-----------------

- No transition or path-delay patterns.
- The 148 aborted faults were not searched with a higher conflict limit.
- The PT faults were not resolved by a longer sequence.
- No RE class: a proof without the test-mode pin values was not attempted.
