Test specification
==================

A die of release 1.2 is screened in three steps: a scan chain test, the
stuck-at scan patterns, and the memory BIST. The scan steps run in test mode
on ``scan_clk`` at 25 MHz and need nothing but the chip's pins. The BIST runs
in operating mode on ``adc_clk`` at 100 MHz and is started and read over SPI.
The scan patterns were generated on the final netlist of release 1.2 (the
netlist view ``das_demod.v``, SHA-256 ``6332df4e...03cd5``) and are
committed with their generator as ``atpg/das_demod.patterns.gz``. Their
record, with the run that made every figure below, is ``runs/atpg.rst``.

Test mode pins
--------------

.. list-table::
   :header-rows: 1

   * - pin
     - chain test
     - load and unload (shift)
     - capture
     - reset pattern
   * - ``test_mode``
     - 1
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 1
     - 0
     - 0
   * - ``rst_n``
     - 0 in the first cycle, then 1
     - 1
     - 1
     - 0 for one cycle
   * - ``scan_clk``
     - one pulse a cycle, none in the first
     - one pulse a cycle
     - one pulse, the capture edge
     - no pulse
   * - ``adc_data[3:0]``
     - scan inputs of chains 0 to 3
     - scan inputs
     - pattern values
     - pattern values
   * - ``out_data[3:0]``
     - scan outputs, strobed
     - scan outputs, strobed
     - strobed
     - not strobed
   * - ``adc_clk``, ``spi_sck``
     - 0
     - 0
     - 0
     - 0
   * - other inputs
     - 0
     - the pattern's capture values
     - pattern values
     - pattern values
   * - other outputs
     - not strobed
     - not strobed
     - strobed
     - not strobed

``test_mode`` selects ``scan_clk`` for every flop and bypasses the reset
synchronizer, so ``rst_n`` resets every flop directly (interface
specification, Test mode). Clock gates pass the clock while ``scan_en`` is 1,
and in capture each gate's own enable decides whether its registers load.

Tester cycle
------------

Every cycle is 40 ns long, the period at which the shift and capture modes
are signed off.

.. list-table::
   :header-rows: 1

   * - time in the cycle
     - event
   * - 0 ns
     - ``scan_clk`` rises, where the cycle has a pulse
   * - 10 ns
     - every input pin takes the cycle's value
   * - 20 ns
     - ``scan_clk`` falls
   * - 35 ns
     - outputs are strobed

The constraints of both modes take tester inputs 0 to 16 ns after the rising
edge and tester outputs 20 ns before the next one, so the input change at
10 ns and the strobe at 35 ns lie inside the signed-off windows. Hold in
shift rests on the sign-off command's shift-mode hold check at the fast
corner, +0.050 ns on release 1.2 (run ``r12b``). The serial simulations with
SDF described under Pattern simulations show the same paths at the slow and
fast corners, but they are not the hold proof.

Scan chains
-----------

The four chains hold 1,810 flops each, 7,240 in all, every flop of the
netlist but the 128 spare flops. Chain k runs from ``adc_data[k]`` to
``out_data[k]``. The order of each chain is traced in the final netlist from
the scan input pin through its pad, along each flop's scan data pin and the
hold buffers in front of it, to the scan output pad. It equals the stitch
report of the flow (``reports/scan_chains.txt``), and no chain inverts. The
pattern file lists every flop with its position, position 1 next to the scan
input.

Chain test
----------

The chain test comes first. After one cycle with ``rst_n`` at 0 and no clock
pulse, 1,834 shift cycles apply 0011 repeated to every scan input, and every
scan output is strobed in every cycle. The reset makes the first 1,810
strobes known as well, so a chain that is stuck, broken or shifts twice fails
within its first cycles.

Stuck-at patterns
-----------------

The pattern set holds 1,368 patterns: two reset patterns first, then 1,366
capture patterns. A pattern is applied as follows:

1. Load: 1,810 shift cycles. In shift cycle s the scan input of chain k takes
   the value for position 1,811 - s, and the scan output is strobed against
   the unload of the previous pattern at the same position.
2. Capture pattern: one cycle with ``scan_en`` at 0 and the pattern's input
   values, the outputs strobed at 35 ns, and the capture edge at the start of
   the next cycle.
3. Reset pattern: one cycle with ``rst_n`` at 0 and no strobe, after which
   the next cycle has no clock pulse. ``rst_n`` returns to 1 at 10 ns of that
   cycle, which is the first cycle of the unload. A reset pattern tests the
   asynchronous reset of every flop: the second one loads every flop with 1.
4. Unload, overlapped with the next load, and 1,810 shift cycles after the
   last pattern.

The capture edge clocks the macros too, so a capture may write or read
them, and the two reset patterns pulse ``rst_n``. Their outputs are unknown
to the patterns, and every value that depends on them is masked (X) in the
expected unload. Every pattern stays in the set because the simulation of all
of them on the final netlist passes (Pattern simulations).

Pattern file
------------

The generator writes a cycle table in a text format of its own, since it does
not write STIL. ``atpg/das_demod.patterns.gz`` is gzip-compressed text, one
record a line, fields separated by spaces, with ``#`` lines as comments. Bit
strings hold ``0``, ``1`` and ``X`` (no force, or no compare).

.. list-table::
   :header-rows: 1

   * - line
     - content
   * - ``format das_demod-scan-patterns 1``
     - format and version
   * - ``netlist_sha256 H``
     - SHA-256 of the netlist view the patterns were made on
   * - ``inputs N pins``, ``outputs N pins``
     - the order of every ``pi`` and ``po`` string: every input pin but ``scan_clk``, and every output pin
   * - ``constant pin v``
     - pins held for the whole test: ``test_mode`` 1, ``adc_clk`` 0, ``spi_sck`` 0
   * - ``chain k in out L``
     - chain k, its scan input and output pins and its length
   * - ``cell k p instance i o``
     - the flop at position p of chain k; i is 1 where the path from the scan input to its output inverts, o where the path from its output to the scan output does
   * - ``flush C``, ``flush_pi``, ``flush_in k``, ``flush_out k``
     - the chain test: its shift cycles, the other inputs, and per chain the bit applied and the bit expected in each cycle
   * - ``pattern n kind``
     - starts pattern n, ``capture`` or ``reset``
   * - ``pi``
     - every input pin in the capture cycle
   * - ``load k bits``
     - the flops' values after the load, position 1 first
   * - ``po``
     - outputs expected at the capture cycle's strobe
   * - ``unload k bits``
     - the flops' values expected after the capture cycle, position 1 first
   * - ``end``
     - ends the pattern

The value applied at a scan input for position p is the load bit XOR i, and
the value expected at a scan output for position p is the unload bit XOR o.
A Verilog testbench, ``tests/atpg_tb.v``, applies the file through the pads.

Pattern simulations
-------------------

``make patterns-check`` simulates the patterns on the final netlist in
Icarus with the kit's cell, pad and SRAM models, through the pads and with
the tester cycle above.

- Parallel: every pattern, with its load forced into the scan flops and
  applied by one clock edge, then its capture cycle and a compare of every
  flop with the unload. On release 1.2's final netlist: 1,368 patterns,
  9,641,856 flop and 16,392 output compares, no mismatch.
- Serial: the chain test and the first 16 patterns shifted through
  ``adc_data[3:0]`` and ``out_data[3:0]`` at 25 MHz, once with SDF written
  from the final database at the slow corner and once at the fast corner.
  Each run counts the SDF's cell entries that name a netlist instance of
  their type (81,810 of 81,810) and the interconnects (190,963, none
  unmatched), and fails on a cell entry that Icarus does not match. The ten
  SRAM macros are the one exception: the kit's SRAM models have no specify
  block in the form these runs use, so their read data gets the SDF's
  smallest ``A_CLK`` to ``A_DOUT`` delay (7.181 ns slow, 2.645 ns fast)
  instead. Icarus takes no conditional arcs (45,719, each with a plain arc of
  the same pins, which it takes instead) and runs no timing checks (7,471
  blocks), so a hold race shows only as a wrong shifted value. On release
  1.2's final netlist Icarus matched 81,800 cell entries and left the ten
  SRAM entries, and each run of 32,621 cycles compared 120,880 output strobes
  with no mismatch, at the slow and at the fast corner. A shift hold fault planted in the fast SDF, the
  clock of one channelizer flop delayed to 1.183 ns against a scan data path
  of 0.182 ns from the flop ahead of it, made the fast run fail with 12
  mismatches in the chain test.

Fault model and classes
-----------------------

The faults are single stuck-at-0 and stuck-at-1 faults on every pin of every
standard cell of the final netlist: logic, scan flops, clock gates, clock
tree, hold and repair buffers, tie cells and spare cells. That is 540,706
faults on 83,336 cells, or 360,339 after equivalent faults are collapsed
(faults on the two ends of a net with one load, and an input stuck at the
value that fixes its cell's output). Cells without logic are counted apart:
198,801 filler cells, 5,334 decap cells, 2,028 antenna diodes, and the pad ring's
corner, filler and supply cells.

The 35 signal pads are modelled by their function (``p2c`` follows the pad of
an input, and the pad of an output follows ``c2p``; these pad cells have no
enables), and their pins carry no faults. The ten SRAM macros are black boxes
whose outputs are unknown. Every fault ends in one class:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
     - faults
   * - DT
     - detected by the stuck-at patterns
     - 450,167
   * - DT-chain
     - detected by the chain test, found by fault simulation of its 1,835 cycles
     - 73,307
   * - PT
     - possibly detected: the good response is known and the faulty one unknown
     - 28
   * - AU
     - ATPG untestable, with the cause in the fault list
     - 10,390
   * - TI
     - tied: the fault's value is the one its tie cell gives
     - 6
   * - UU
     - unused: no path to any scan flop, output or SRAM input
     - 6,660
   * - RE
     - redundant, proven
     - 0
   * - ND
     - not detected: the SAT search gave up at its conflict limit
     - 148

Test coverage is (DT + DT-chain) / (all - TI - UU - RE), so PT, AU and ND
count against it. Fault coverage is (DT + DT-chain) / all.

.. list-table::
   :header-rows: 1

   * - fault list
     - faults
     - test coverage
     - fault coverage
   * - uncollapsed
     - 540,706
     - 98.02%
     - 96.81%
   * - collapsed
     - 360,339
     - 97.87%
     - 96.13%

The specification's target is a test coverage of at least 95% of the
uncollapsed list. An untestable proof holds only with ``test_mode`` and the
two functional clocks at their test values, so no fault is counted as
redundant, and those proven untestable are AU. The AU causes are:

.. list-table::
   :header-rows: 1

   * - cause
     - faults
   * - reaches only SRAM inputs (addresses, write data and controls of the macros)
     - 6,410
   * - needs a known SRAM output (the wrappers' capture registers and what selects into them)
     - 2,858
   * - proven untestable in the capture cycle by SAT
     - 1,094
   * - held by the test-mode pins (the functional clock and reset paths)
     - 28

Coverage by unit
----------------

Uncollapsed faults. Logic cells that synthesis or repair added belong to the
unit of the first register or macro that they drive.

.. list-table::
   :header-rows: 1

   * - unit
     - faults
     - DT
     - DT-chain
     - PT
     - AU
     - TI
     - UU
     - ND
     - test coverage
   * - channelizer
     - 283,670
     - 245,101
     - 38,289
     - 0
     - 271
     - 0
     - 0
     - 9
     - 99.90%
   * - conjugate product
     - 35,930
     - 31,879
     - 3,984
     - 0
     - 63
     - 0
     - 0
     - 4
     - 99.81%
   * - combiner
     - 23,080
     - 20,432
     - 2,617
     - 0
     - 28
     - 0
     - 0
     - 3
     - 99.87%
   * - CORDIC
     - 124,738
     - 117,526
     - 6,931
     - 0
     - 151
     - 4
     - 0
     - 126
     - 99.78%
   * - unwrap
     - 12,072
     - 8,963
     - 3,064
     - 0
     - 45
     - 0
     - 0
     - 0
     - 99.63%
   * - framer
     - 1,440
     - 1,094
     - 344
     - 0
     - 2
     - 0
     - 0
     - 0
     - 99.86%
   * - SPI and registers
     - 18,306
     - 13,798
     - 4,467
     - 0
     - 40
     - 0
     - 0
     - 1
     - 99.78%
   * - BIST
     - 5,920
     - 5,355
     - 564
     - 0
     - 1
     - 0
     - 0
     - 0
     - 99.98%
   * - SRAM wrappers
     - 17,798
     - 4,902
     - 3,411
     - 0
     - 9,485
     - 0
     - 0
     - 0
     - 46.71%
   * - clock, reset and test
     - 11,092
     - 1,117
     - 9,636
     - 28
     - 304
     - 2
     - 0
     - 5
     - 96.96%
   * - spares
     - 6,656
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6,656
     - 0
     - (not testable)
   * - no load
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0
     - (not testable)
   * - chip
     - 540,706
     - 450,167
     - 73,307
     - 28
     - 10,390
     - 6
     - 6,660
     - 148
     - 98.02%

The SRAM wrappers are the weak unit: the logic that only feeds a macro's
inputs cannot be observed, and the capture registers behind the macros load
unknown values. A test-mode bypass from each macro's inputs to its capture
register would cover most of it. It is not built, because the chip meets the
target without a change to its logic. The "no load" row is one repair buffer
(``fanout19488``) whose output net drives nothing.

Memory BIST
-----------

The macros are not on the chains. The controller ``mbist`` runs March C-
over all ten macros in parallel through each wrapper's functional port, with
the same address and data, and compares the read data at the wrapper's
capture register. The macros' own BIST ports are tied off. You run it in
operating mode, with ``test_mode``, ``scan_en``, ``scan_clk``, ``pulse_start``
and ``adc_data`` at 0 and ``adc_clk`` running at 100 MHz. SPI frames are mode
0, most significant bit first (interface specification, SPI frame), with
``spi_cs_n`` high for at least 40 ns between frames.

1. Hold ``rst_n`` at 0 for at least three ``adc_clk`` cycles with
   ``spi_cs_n`` at 1, then keep ``spi_cs_n`` at 1 for 60 ns after ``rst_n``
   rises.
2. Read ``ID`` and ``STATUS`` to check the SPI path and the reset values.
3. Write 0x00000008 to ``CONTROL`` (``bist_start``).
4. Wait at least 10,250 ``adc_clk`` cycles after rising edge 40 of that
   frame. BIST is busy for 10,244 cycles: 10 operations a word over 1,024
   words, one cycle to start and three for the last read.
5. Read ``STATUS`` and ``BIST_FAIL``.

.. list-table::
   :header-rows: 1

   * - frame
     - ``spi_mosi`` bytes
     - ``spi_miso`` bytes expected
   * - read ``ID``
     - 80 00 00 00 00 00
     - 00 5A DA 5D 01 04
   * - read ``STATUS``
     - 82 00 00 00 00 00
     - 00 5A 00 00 00 00
   * - write ``CONTROL``
     - 01 00 00 00 08
     - 00 00 00 00 00
   * - read ``STATUS`` after BIST
     - 82 00 00 00 00 00
     - 00 5A 00 00 00 04 (pass), 00 5A 00 00 00 0C (fail)
   * - read ``BIST_FAIL``
     - 83 00 00 00 00 00
     - 00 5A 00 00 00 00 on a pass

``BIST_FAIL`` bit m names the history macro ``g_iq[m]`` (bits 0 to 7), and
bits 8 and 9 the phase macros ``g_phase[0]`` and ``g_phase[1]``. It does not
record the failing address or bit. A fail of all ten macros at once points at
the shared controller rather than at ten arrays. The cycle counts were taken
from the RTL and an RTL simulation of this procedure. The own BIST check on
the final netlist (``make bist-sim``) runs the same frames in the same order.
It waits a fixed 10,300 cycles after the ``CONTROL`` write, reads the whole
``STATUS`` and ``BIST_FAIL`` words, and counts the cycles in which BIST is
busy, which must be exactly 10,244. It runs once with the kit's SRAM models,
which must give ``STATUS`` 0x4 and ``BIST_FAIL`` 0, and once with a model
that has a stuck cell in both phase macros, which must give ``STATUS`` 0xC
and ``BIST_FAIL`` 0x300.

March C- coverage of the arrays
-------------------------------

The arrays are judged apart from the 95% figure, by the March algorithm's own
fault model. The RTL runs exactly March C-: up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0), with solid data only, all zeros or all
ones across a word. The arrays hold 393,216 bits (eight macros of 1,024 x 32
and two of 1,024 x 64).

.. list-table::
   :header-rows: 1

   * - fault class of the array
     - detected by March C-
   * - stuck-at, 786,432 faults (every bit at 0 and at 1)
     - all, since every bit is written and read at both values
   * - transition, both directions
     - all
   * - address decoder faults, all four types
     - all
   * - coupling (inversion, idempotent, state) between bits of different words
     - all, when not linked
   * - state coupling in one word that forces the victim opposite to the aggressor
     - all
   * - other coupling and bridges between bits of one word
     - not guaranteed, because a solid background writes both bits together
   * - linked coupling, stuck-open, data retention, read disturb, pattern-sensitive faults
     - not detected

These figures come from March theory applied to the element sequence of the
RTL, not from a simulation of planted array faults. No standard-cell fault is
credited to the BIST, so the cell fault list has no BIST class. A passing
BIST does exercise the controller, the BIST side of the wrapper multiplexers
and the capture registers at 100 MHz.

Tester time
-----------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - time
   * - chain test at 25 MHz
     - 1,835
     - 0.07 ms
   * - 1,368 patterns at 25 MHz, 1,811 cycles each, and the last unload
     - 2,479,258
     - 99.17 ms
   * - BIST procedure, ``adc_clk`` at 100 MHz and SPI at 25 MHz
     - 
     - 0.11 ms
   * - total on the chip's pins
     - 
     - 99.35 ms

Power-up, contact and the tester's own set-up come on top.

What the test does not cover
----------------------------

- Delay faults at speed. Capture runs on ``scan_clk`` at 25 MHz, so a path
  that is too slow for 100 MHz passes. There are no transition patterns.
- IDDQ. No quiescent-current test is specified.
- The pads. Their pins carry no faults in the list, and drive strength, input
  thresholds and leakage are not measured.
- The SRAM arrays beyond March C- (see above), and the 9,485 wrapper faults
  that are ATPG untestable.
- The 6,656 faults of the spare cells, which are not connected.

Three-frequency part
--------------------

``das_demod_f3`` has the test mode pins, tester cycle, pattern file format,
fault model, classes and rules of ``das_demod``, and the procedures above
apply with the figures below. Its patterns are ``atpg/das_demod_f3.patterns.gz``,
made by ``make atpg LEVEL=das_demod_f3`` on the final netlist of run
``f3e`` (sha256 e8b7ffb7...87d1ee), and ``make patterns-check
LEVEL=das_demod_f3`` grades and simulates them as for ``das_demod``.

.. list-table::
   :header-rows: 1

   * - item
     - ``das_demod``
     - ``das_demod_f3``
   * - scan flops, chains of
     - 7,240; 1,810 each
     - 5,985; 1,497, 1,496, 1,496 and 1,496
   * - chain test
     - 1 reset and 1,834 shift cycles
     - 1 reset and 1,521 shift cycles
   * - stuck-at patterns
     - 1,368 (2 reset, 1,366 capture)
     - 1,229 (2 reset, 1,227 capture)
   * - uncollapsed faults (collapsed)
     - 540,706 (360,339)
     - 459,158 (305,120)
   * - DT, DT-chain, PT, AU, TI, UU, RE, ND
     - 450,167, 73,307, 28, 10,390, 6, 6,660, 0, 148
     - 384,231, 60,258, 30, 9,078, 6, 5,408, 0, 147
   * - test coverage, uncollapsed (collapsed)
     - 98.02% (97.87%)
     - 97.96% (97.86%)
   * - fault coverage, uncollapsed
     - 96.81%
     - 96.81%
   * - SRAM wrappers, test coverage
     - 46.71%
     - 45.93%
   * - ``BIST_FAIL`` with both phase macros failing
     - 0x300
     - 0xC0
   * - ``ID`` read in the BIST procedure
     - 00 5A DA 5D 01 04
     - 00 5A DA 5D 01 03

The units other than the SRAM wrappers and the clock, reset and test logic
reach 99.45% to 100% (coverage report of run ``f3e``). The engine took
245 s on eight threads.

The BIST procedure is the one above. BIST runs over the eight macros in the
same 10,244 busy cycles. ``BIST_FAIL`` bits 0 to 5 name the history macros
(bit 2f + b) and bits 6 and 7 the phase macros, so a tester program for
``das_demod_f3`` must read 0x000000C0, not 0x300, when both phase macros
fail. The netlist BIST check of this level expects ``STATUS`` 0xC and
``BIST_FAIL`` 0xC0 with the faulty model, and fails when 0x300 is expected
(``make check-faults LEVEL=das_demod_f3``). The arrays hold 327,680 bits,
six macros of 1,024 x 32 and two of 1,024 x 64, with the March C- coverage
given above for each array.

.. list-table:: Tester time of ``das_demod_f3``
   :header-rows: 1

   * - step
     - cycles
     - time
   * - chain test at 25 MHz
     - 1,522
     - 0.06 ms
   * - 1,229 patterns at 25 MHz, 1,498 cycles each, and the last unload
     - 1,842,539
     - 73.70 ms
   * - BIST procedure
     - 
     - 0.11 ms
   * - total on the chip's pins
     - 
     - 73.87 ms

