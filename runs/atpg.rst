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

Release 1.3 added these runs. Run ``r12t`` is ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8`` in a fresh clone of 2673947, the
head of release 1.2's test views with the locked limits of release 1.3
copied in; its ``make patterns-check`` is the grade ``g4`` and the pattern
simulations below. The ``das_demod_f3`` runs used the same settings on that
level's netlists (``make atpg LEVEL=das_demod_f3``).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
     - time
   * - ``g4``
     - run ``r12t``: the netlist rebuilt from the clean clone, whose sha256 equalled the committed file's (6332df4e...03cd5), so the committed patterns were graded, not made again
     - no expected value differs; test coverage 98.02%, ``COVERAGE CHECK PASS``
     - 585 s in the engine, beside other runs
   * - ``a5``
     - ``das_demod_f3``, run ``f3a``'s netlist (first pass, four threads)
     - 97.90%
     - 350 s
   * - ``a6``
     - ``das_demod_f3``, run ``f3r``'s netlist before the clock slew ECO
     - 1,229 patterns, 97.96%; not kept, since the ECO changed the netlist
     - 350 s
   * - ``a7``
     - ``das_demod_f3``, run ``f3e``'s final netlist (sha256 e8b7ffb7...87d1ee)
     - 1,229 patterns, 97.96%, committed as ``atpg/das_demod_f3.patterns.gz``; graded again with no expected value differing
     - 245 s

Sign-off of release 1.2's test views (run ``r12t``)
---------------------------------------------------

Run ``r12t`` is the first ``make signoff`` from a clean checkout with
``make patterns-check`` in it: a fresh clone of 2673947 beside the locked
files, ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8``, started at
15:41 and ended at 20:44 (exit status 1, below). It built the chip to GDS
and views in 76 minutes.

* The netlist came out with sha256 6332df4e...03cd5, the checksum that
  ``atpg/das_demod.patterns.gz`` carries, so ``make patterns-check`` graded
  and simulated the committed patterns and made none.
* Grade ``g4``: 0 of 1,368 patterns' expected values differ from the
  engine's, test coverage 98.02%, ``COVERAGE CHECK PASS``.
* ``PATTERNS PARALLEL PASS``: 1,368 patterns, 2,737 cycles, 9,641,856 flop
  and 16,392 output compares, 0 mismatches, 0 load errors, 318 s.
* ``PATTERNS SERIAL SLOW PASS`` and ``PATTERNS SERIAL FAST PASS``: chain
  test and 16 patterns, 32,621 cycles and 120,880 output compares each, 0
  mismatches; SDF cells 81,800 matched and 10 unmatched (the ten SRAM
  macros, excepted), interconnects 190,963 matched and 0 unmatched;
  10,144 s (slow, 302 ms a cycle) and 9,916 s (fast, 295 ms a cycle).
  These runs used the committed script of release 1.2's record.
* The own checks passed: scan shift, BIST on the netlist, four-state
  reset, the floorplan check, clock insertion (2.739 ns ``adc_clk``),
  decap (5.45%) and spares (142.2 um), TM2.bR.

The sign-off command inside the run was killed by the kernel's
out-of-memory killer after its ``rtl`` check (12.6 GB resident, with a
second sign-off run and a detailed route beside it), so ``make signoff``
ended with status 1. It was run again on the same build, alone among the
sign-off runs, as ``signoff run signoff/das_demod.toml --record -D
variant=base`` (85 minutes), and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 235 s
   PASS  lvs          25 of 25 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 5123 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS das_demod: 30 passed; not applicable: frozen, levels, faults, record

The 16 figures it wrote were those of ``runs/signoff.csv`` to the digit, so
the file did not change. The clock insertion check was run again with that
run's parasitics and gave the same figures.

Independent fault sample (runs ``s1`` and ``s2``)
-------------------------------------------------

``make atpg-sample`` checks the engine's classes with another simulator. It
draws a seeded sample (seed 1) from the graded fault list, gives each
sampled cell pin a wire of its own in a copy of the final netlist, and
forces the stuck value on it in Icarus with the kit's cell models, all
faults in one compiled bench selected by ``+fault=N``. A DT fault runs only
on the pattern that the grade names as its first detecting one, a DT-chain
fault on the chain test through the pads, an AU or ND fault on the
patterns. Detected means an output or flop value opposite to a known
expected one. SRAM read data are unknown, as the engine takes them. The
check fails on any DT or DT-chain fault not detected, any AU fault
detected, any failed fault-free run, load error, time-out or unread line.

.. list-table::
   :header-rows: 1

   * - run
     - level, patterns
     - DT
     - DT-chain
     - AU
     - ND detected
     - time (four simulations side by side)
   * - ``s1``
     - ``das_demod``, the committed patterns on ``r12b``'s netlist; AU and ND on all 1,368 patterns
     - 200 of 200 detected
     - 100 of 100
     - 25 of 25 not detected (one possibly)
     - 0 of 25
     - 113.6 min
   * - ``s2``
     - ``das_demod_f3``, run ``a7``'s patterns on ``f3e``'s netlist; AU and ND on the first 300 of 1,229 patterns, to fit the session beside the sign-off runs
     - 200 of 200
     - 100 of 100
     - 25 of 25 not detected (one possibly)
     - 0 of 25
     - 43.3 min

Both ended ``FAULT SAMPLE PASS``. With 200 of 200 DT faults confirmed, the
one-sided 95% upper bound on the rate of DT faults that Icarus would not
detect is 1 - 0.05^(1/200) = 1.49%: at least 443,474 of ``das_demod``'s
450,167 DT faults and 378,518 of ``das_demod_f3``'s 384,231 are detected at
95% confidence. The possibly detected AU faults (``place16849/A`` stuck at
1 on ``das_demod``, ``_227068_/A`` stuck at 1 on ``das_demod_f3``) need a
known SRAM output and give only unknown values against known ones.

``make atpg-sample-fault`` (25 s) presents a spare cell's UU fault
(``spare_100_flop/D`` stuck at 1) as DT on pattern 2 and a fault that
pattern 2 detects (``_132199_/A`` stuck at 1) as AU, and passes only if the
check fails on both; it did: ``FAULT SAMPLE FAIL``, the spare fault not
detected and the AU fault detected with 19 opposite values.

With the kit's SRAM models in place of unknown read data, ``place16849/A``
stuck at 1 was detected (332 opposite values on ``g_iq[1]``'s ``dout[24..31]``
from pattern 53). The values came from data that earlier parallel loads had
written into the models, whereas on a tester the macros are clocked on
every shift cycle and their contents differ, so the sample runs with
unknown read data. The engine's own fault simulation gives that fault 676
possibly detecting patterns and no detecting one, which matches.

The sample also showed that the engine overwrites a "possibly detected"
cause with AU: 683 uncollapsed AU faults of ``das_demod`` (470 needing a
known SRAM output, 213 SAT-proven untestable) are possibly detected by the
patterns in the engine's own simulation, and would be PT (PT 711 and AU
9,707) if the flag were kept (``sat.cpp`` sets AU after ``grade.cpp``
records the flag). The coverage does not change, since PT and AU both count
against it. It is not fixed (review row T7).

Weaknesses of the sample: the DT faults use only the first detecting
pattern, mostly patterns 2 to 6 (53 distinct patterns on ``das_demod``);
parallel mode loads the flops by force, so DT faults are not checked
through the shift; the chain runs have no delays; the AU sample holds few
faults that need an SRAM output (5 of 25) and no PT faults are sampled.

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
