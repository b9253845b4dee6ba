Verification plan
=================

The testbench ``tb/das_demod_tb.sv`` drives the pins of ``das_demod`` and
checks every output byte against the reference model
``model/das_model.py``. The model follows the chip specification bit for
bit. For each scenario a generator (``tests/cases/gen_cases.py``) writes the
ADC stream, the register writes and the expected records as hex files, which
the testbench reads with ``$readmemh``. The generated files are committed with
their generator, and ``make cases`` writes them again.

Case files
----------

Each scenario NAME has three files in ``tests/cases/``. Sample index i is the
ADC word that the testbench presents for the i-th rising edge of ``adc_clk``
after it starts the stream (i = 0 at the first edge).

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - fields (hex, one word a line)
   * - ``NAME.adc.hex``
     - sample, 4 digits
     - [14] ``pulse_start``, [13:0] ``adc_data``
   * - ``NAME.ops.hex``
     - operation, 20 digits
     - [79:72] opcode, [71:48] sample index at which it starts, [47:40] address, [31:0] data. Opcode 0x01: SPI write frame. 0x02: SPI read frame, compare with data. 0x03: ``rst_n`` low for its minimum length, then a wait until the core is out of reset (address and data unused). 0xFF: end of list
   * - ``NAME.exp.hex``
     - expected record, 16 digits
     - [63:40] sample index of the position's last ADC word, [39] position 0, [31:8] phase, [7:0] quality

A write takes effect at most 300 cycles after its start index (an SPI frame
is 40 periods of 40 ns plus synchronization). The generator never places an
accepted pulse start within 300 cycles after the start of a write, except
where a scenario is about that window, and then the model treats the write as
taking effect after the acceptance. The records are listed in the order in
which they leave the chip.

For a reset operation the model returns every register and the history state
to their reset values at the start index, and keeps the memories. The
generator places a reset only after the last record of the pulse before it
has left and after the window of the write before it, and no pulse start
within 300 cycles after it.

Runs
----

At most twelve runs, under 40 seconds together, each with a watchdog. The
run named ``workload`` is the sustained peak load.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - four live frequencies, full-scale input, range 2,048, every position read and written each pulse, several pulses; prints ``FIGURE position_cycles``, ``FIGURE latency_cycles`` and ``FIGURE latency_spread_cycles``
   * - ``test=spi``
     - register reset values, writes, reads, W1C, clamping, aborted and over-long frames, unlisted addresses
   * - ``test=resets``
     - each reset alone in mid-traffic and at its minimum length, both together, from a random start state; an access in the first cycle after each reset ends; ``rst_n`` in each cycle of an SPI write's crossing into ``adc_clk``; frames during reset refused (R5); ``CONTROL.restart`` at 16 phases of a position, with the records that leave around it
   * - ``test=bist``
     - BIST passes on every macro; BIST started mid-pulse sends no record until it ends, and the next pulse has no history (R6)
   * - ``test=r1``
     - a pulse period that is not a multiple of D, against the model
   * - ``test=r2``
     - a step at one position, against the model; latency counted from the window's last sample
   * - ``test=r3``
     - an NCO retune and a range increase between pulses, a same-value ``START_OFFSET`` write and an ``NCO_OFFSET`` write alone: no-history flags and fresh accumulators; then every setting away from its reset value, ``rst_n``, and pulses with only the steps and enable written
   * - ``test=r4``
     - back-to-back pulses with gains and threshold written during a pulse
   * - ``test=fade``
     - magnitudes at, just below and just above a threshold with bit 14 set, gains above unity; hold and flag. Release 1.1 adds the ``faded`` case and ``STATUS.faded``: a no-history pulse under threshold leaves it 0, a fading pulse sets it, it holds across pulses without fades, through ``CONTROL.restart`` and BIST, and through writes of 0 and of the other bits; a write of 1 clears it and ``rst_n`` resets it. A write of 1 to bit 4 is swept across the last fading record of a pulse at three phases of ``spi_sck`` (R14), and a restart aimed at a fading record's launch edge is checked. Every case run ends with a check of bit 4 against its records
   * - ``test=collide``
     - ranges up to 1,024 with pulse periods of every remainder modulo D; an NCO write just after a pulse start
   * - ``test=overrun``
     - pulse starts during a pulse and during the start offset; the sticky flag and its clearing
   * - ``test=offset``
     - offset-binary ADC code against two's complement

The same bench serves ``das_demod_f3``. ``NUM_FREQ`` comes from a define
(default 4, and 3 from the level's design file), and with it D, the register
and BIST bit counts and the case folder, ``tests/cases/f3/`` at F = 3. The
DUT is ``das_demod_f3`` when ``DAS_DEMOD_F3`` is defined. At the end of every
run the bench reads ``ID`` and fails if its low byte is not ``NUM_FREQ``, so
a level built with the other define fails. At F = 3 the runs are those
above, with these differences:

* ``test=workload`` runs three live frequencies and prints position cycles
  6, latency 41 and spread 0.
* ``test=offset +case=fullscale`` runs the ``fullscale`` case after the
  offset test: a full-scale input on every frequency, whose peak record
  (20,731, within the bound of 20,735 that the generator checks) is compared
  through every output byte with the model (review row D2). A record shift
  of 14 in the model made the bench fail on quality bytes.
* The ``fade`` run's pulses span 22 positions instead of 16, so that a
  write frame started after a pulse start still reaches its last record at
  D = 6.
* ``r4`` uses 213 positions (1,280 / D) so that pulse 2's writes do not
  overlap pulse 3.

The generator scales each frequency's amplitude by 4/F, so the summed input
keeps its level. The ``faded`` case at F = 3 keeps the F = 4 threshold of
20,000, so 110 of its 192 records with history fade (46 at F = 4). The angle
error against an ideal demodulator is larger at D = 6, about 15 units with
the 10 MHz tone alone against 5 at F = 4, because the shorter filter passes
more of the mixing image. Both are properties of the design, which the model
follows exactly. The BIST run sees only ``BIST_FAIL`` 0 on RTL, since no
macro can be made to fail from the pins. The bit positions at F = 3 are
checked by the netlist BIST check with a faulty model.

Under the sign-off command at F = 3 (run ``f3e``), bench, coverage and
mutants passed. The survivors it named are ``pulse_copy_prev`` stuck at 0,
``write_event`` stuck at 1 in the read-back copies and the ``rec_pos``
increment's constant, which the table below explains for F = 4 and which
hold at F = 3 for the same reasons. The uncovered branches are the same
five as at F = 4, among them the decimator's saturation arm, which neither
level can reach.

Mutants
-------

The sign-off command draws mutants from the RTL and runs every test on each.
Its last run (``signoff run ... --only lock,design,bench,mutants`` at commit
06598af) caught 28 of 30 mutants over all modules and 17 of 20 in control
logic, and the sign-off of run ``close3`` gave the same counts, with five
survivors that the table names (the mixer's ``partial_low[2]``,
``pulse_copy_prev``, the ``rec_pos`` increment's constant, ``write_event``
for ``cfg_wdata`` and ``~restart``). Each survivor was built by hand and run
through all twelve runs, and none can be told from the design at the pins in
specified operation:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the pins sees it
   * - ``rec_pos`` increment with bit 5 inverted, or with the constant 0 made 1
     - Position numbers are used only as memory bank and address. Either change maps positions one to one and the same way in every pulse, so each pulse still reads what the previous pulse wrote for that position, and a ``RANGE`` change restarts history.
   * - ``cfg_wdata`` loaded in every cycle except the write event
     - The held word settles at the same ``spi_sck`` edge as the toggle, before the toggle passes two synchronizer flops, and changes again at the earliest at edge 8 of the next frame, 340 ns later. The value loaded one cycle before the event is the same word.
   * - ``meta_pos`` of the conjugate product loaded on the inverted condition
     - Only the last frequency's position reaches the combiner, and there the held position still belongs to the same record, because records are at least 2F cycles apart.
   * - ``~restart`` removed from the channelizer's ``rec_valid``
     - The conjugate product registers ``restart`` and masks a record that arrives in the cycle after it, so the term is redundant.
   * - the mixer's ``partial_low[2]`` inverted
     - Bits 7:0 of the low partial product pass the adder without carry and are dropped by the shift by 11.
   * - ``pulse_copy_prev`` stuck at 0 in an NCO
     - It only adds NCO loads while the channelizer is idle, and the phase is loaded again at the next accepted pulse.
   * - ``write_event`` stuck at 1 as the condition of the register block's read-back copies (release 1.2)
     - The copies' clock gate opens only on a write event once the core reset is released, and while the reset holds them, so the condition selects nothing. At the edge that releases the reset the held address is its reset value 0, the read-only ``ID``, which names no copy. The sign-off command's proof did not finish within its time, and this reasoning stands in for it.

Own layout checks
-----------------

Three checks of the project's own measure the targets of the chip
specification that the sign-off command does not. Each runs on the final
database or GDS of a flow variant, reports its figures as it goes and ends
with the line ``NAME PASS`` or ``NAME FAIL: reason``, with a non-zero exit
status on failure. ``make final-checks`` runs all three, and
``make check-clock``, ``make check-layout`` and ``make check-tm2`` run one
each. The output is written to ``build/final_checks/VARIANT/``.

.. list-table::
   :header-rows: 1

   * - check (last line)
     - what it measures
     - limit
     - bad input it was shown failing on
   * - ``check-clock`` (``CLOCK INSERTION``)
     - latest arrival of the rising clock edge from the clock's pad to every flip-flop and SRAM clock pin, for ``adc_clk`` and ``spi_sck`` in func, ``scan_clk`` in shift and capture, at the slow, typical and fast corners
     - at most 3.2 ns, the release 1.2 target 0.3 ns inside the specification's 3.5 ns
     - four ``sg13g2_dlygate4sd3_1`` inserted between the ``adc_clk`` trunk and the core clock mux (5.54 ns at slow, 3.54 ns at typical, on release 1.0), and release 1.1's final database (3.479 ns for ``adc_clk``, 3.276 ns for ``scan_clk``), which passed at 3.5 ns
   * - ``check-layout`` (``DECAP AND SPARE``)
     - decap cell area over the standard-cell area without fill and decap
     - at least 5%
     - every fourth decap cell removed (4.09%)
   * - ``check-layout`` (``DECAP AND SPARE``)
     - distance from the centre of every other standard cell to the centre of the nearest complete spare group that no change has used (a used spare counts as a standard cell)
     - at most 150 um
     - the spare group nearest the core centre removed (424 cells beyond, up to 197 um)
   * - ``check-tm2`` (``TM2 SPACING``)
     - space between TopMetal2 lines (GDS 134/0, straps and ring included) where one line is wider than 5 um and their facing edges run side by side for more than 50 um, the kit's recommended rule TM2.bR
     - at least 5 um
     - two TopMetal2 lines, 6 um wide, 100 um long and 3 um apart, added between the core straps

The clock check times each mode and corner in a session of its own, with the
constraints of the mode and their 5% late derate. A source latency in the
constraints is not counted. The falling edge and the worst slew in the clock
tree are printed for information only, since no sink acts on the falling
edge and the constraints set no clock transition limit. Give
``CLOCK_SPEF_DIR`` the parasitics folder of a sign-off run (``slow_*.spef``,
``typ_*.spef`` and ``fast_*.spef``) to time on its parasitics. Without it the
check extracts the database once with the flow's extraction rules, whose
figures differ from those on the sign-off parasitics by less than 0.1 ns.

``make final-check-faults`` builds each bad input of the table from the final
database or GDS and passes only if every check ends with its FAIL line.

Release 1.1's ECO had three more checks, which stay with its sources at
commit bc59c98: a register-by-register comparison of two synthesized
netlists on 4,096 random patterns (a signature, not a proof), a check that
the rebuilt release 1.0 database equals the release through its spare list,
pinout and DEF checksum, and a flat XOR of every GDS layer against release
1.0's, in which only Metal1 to Metal5 and Via1 to Via4 may differ. Each was
shown failing on a bad input there.

Production test checks
----------------------

``make patterns-check`` runs after the sign-off command in ``make signoff``.
It takes the committed patterns when their netlist checksum is the final
netlist's, and makes new ones with ``make atpg`` otherwise (test
specification).

.. list-table::
   :header-rows: 1

   * - check (last line)
     - what it does
     - bad input it was shown failing on
   * - ``atpg-grade`` (``COVERAGE CHECK``)
     - fault-simulates the chain test and every pattern on the final netlist's fault list again, compares every expected value with the engine's good machine, classifies what is left by SAT, and fails below 95% test coverage
     - the first 40 patterns alone (89.69%), and a file with one expected unload bit inverted (the grade stops on the differing value)
   * - parallel pattern simulation (``PATTERNS PARALLEL``)
     - Icarus on the final netlist with the kit's cell, pad and SRAM models: every pattern's load forced into the 7,240 flops' scan mux outputs with one clock edge, the capture cycle applied through the pads, outputs strobed, every flop compared with the unload
     - the netlist with ``u_core.u_channelizer.freq[2].u_cic_q.comb_delay1[10]`` D stuck at 0, a fault that the patterns detect (162 mismatches); the pattern file with one unload bit inverted (1 mismatch)
   * - serial pattern simulation, slow and fast corner (``PATTERNS SERIAL SLOW``, ``PATTERNS SERIAL FAST``)
     - the chain test and the first 16 patterns shifted through the pads at 25 MHz with the SDF of the final database at the corner, written in an OpenROAD session with that corner alone; counts matched and unmatched SDF entries and fails on an unmatched cell entry but the SRAM macros'
     - the fast SDF with one flop's clock delayed past the hold of its scan data path (12 mismatches in the chain test)
   * - BIST on the final netlist (``BIST NETLIST``)
     - the tester procedure of the test specification, with the kit's SRAM models and with a stuck cell in both phase macros; counts the cycles that the controller is busy; expects the faulty model's ``BIST_FAIL`` of the level (0x300 or 0xC0)
     - busy cycles expected one fewer (10,243); the other level's ``BIST_FAIL`` word expected (0xC0 on ``das_demod``, 0x300 on ``das_demod_f3``)
   * - fault sample (``FAULT SAMPLE``, ``make atpg-sample``)
     - Icarus fault simulation of a seeded sample of the graded faults with each stuck value forced on its own cell pin: 200 DT faults on their detecting pattern, 100 DT-chain faults on the chain test, 25 AU and 25 ND faults on the patterns; fails on a DT or DT-chain fault not detected or an AU fault detected
     - a spare cell's UU fault given as DT and a detected fault given as AU (``make atpg-sample-fault``)

``make patterns-faults`` runs the three bad inputs of the pattern
simulations and ``make atpg-grade-fault`` the two of the grade. On release
1.2's final netlist view of run ``r12b``, the parallel run of all 1,368
patterns compared 9,641,856 flop values and 16,392 output strobes with no
mismatch in 5 minutes, and the serial runs of 32,621 cycles compared 120,880
output strobes each with no mismatch, at the slow corner in 2.6 hours and at
the fast corner in 2.6 hours, side by side. These runs were made with
``scripts/patterns_check.py`` on that view, one thread each, not by a
``make signoff`` from a clean checkout. The parallel run and the three bad
inputs were run again with the committed script. The serial runs started
before its last edits, which changed messages and turned a missing netlist
and a crash into FAIL lines.

Icarus needs a rewritten copy of the netlist for the serial runs, with the
same cells and connections. It splits SDF paths at every dot, escaped or
not, so the 9,819 escaped instance names are made plain in the copy and in
the SDF. Its annotation searches the whole scope for every entry, so the
copy is cut into 567 modules of up to 512 instances, and the interconnect
delays are put into the copy as delayed assignments on each load pin, each
one checked to join one net of the netlist (138,023 at the slow corner and
141,866 at the fast one; those under 1 ps and the 35 bond-pad stubs are left
out). Its SDF reader gives up on the whole file at a COND with a single
``&`` and at the SRAM bus pins, so those lines are blanked in its copy.
Icarus also compiles the kit's scan flop's SCE-conditioned clock-to-Q paths
as plain ones, so the plain arc sets all of them; the conditioned values
differ from it by at most 0.5 ps. Without timing checks a flop samples its
data exactly at the clock edge, which makes the runs pessimistic for hold by
up to about 0.46 ns against the kit's hold windows and optimistic for setup.
OpenROAD wrote 1,059 drivers without parasitics into the SDF, the 1,024
spare tie outputs and 35 port and pad nets, whose delays are its estimates.
Each serial run takes about 2.6 hours, about 280 ms a cycle after 250 s of
annotation.

The BIST run showed ``STATUS`` 0x4, ``BIST_FAIL`` 0 and 10,244 busy
cycles with the kit's models, and ``STATUS`` 0xC and ``BIST_FAIL`` 0x300 with
the faulty one.

Results of the closure run
--------------------------

On run ``close3`` (``make signoff`` in a fresh clone, sign-off at commit
b0720f8) the simulations on the final netlist and the own layout checks
gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four chains at 25 MHz
     - pass, 1,898 cycles through chains of 1,810, 1,810, 1,809 and 1,809 flops
   * - BIST over SPI with the kit's SRAM models
     - pass, ``BIST_FAIL`` 0 within 10,497 cycles
   * - BIST with the faulty SRAM model
     - reports ``BIST_FAIL`` 0x300, the two phase macros that use the faulty model, as expected
   * - four-state reset
     - pass, no control output unknown or floating after reset
   * - floorplan and scan check on the final database
     - pass, no signal or clock wire above Metal5
   * - clock insertion
     - pass in all nine modes and corners: latest 3.477 ns for ``adc_clk`` in operation and 3.274 ns for ``scan_clk`` in shift and capture, both at the slow corner (limit 3.5 ns)
   * - decap and spare cells
     - pass, 5.45% decap (69,600 um2), every cell within 142.9 um of one of 128 spare groups
   * - TM2.bR
     - pass, no pair of lines closer than 5 um

On run ``rel11`` (release 1.1, ``make signoff`` in a fresh clone, sign-off
at commit bc59c98) the same checks on release 1.1's final netlist and
layout gave the same results, but for clock insertion (3.479 ns for
``adc_clk``, 3.276 ns for ``scan_clk``) and the spare cells: counted over
the 124 complete groups that the ECO left unused, 1,046 cells lie beyond
150 um, the farthest 231.4 um, so ``DECAP AND SPARE`` failed there (decap
5.45%). The start check and the mask check passed (``runs/release_1_1.rst``).

On run ``r12b`` (release 1.2, ``make signoff`` in a fresh clone of 8e8772f)
the checks on the final netlist and layout gave: scan shift pass, 1,898
cycles through four chains of 1,810 flops with every flop on a chain; BIST
pass with the kit's models and the expected ``BIST_FAIL`` with the faulty
one; four-state reset pass; floorplan and scan check pass; clock insertion
pass at the 3.2 ns limit (2.739 ns for ``adc_clk``, 2.728 ns for
``scan_clk`` and 2.017 ns for ``spi_sck``, slow corner); decap 5.45% and
every cell within 142.2 um of one of 128 spare groups; TM2.bR pass. The
sign-off command's mutants caught 28 of 30 over all modules and 17 of 20 in
control logic, with one survivor in logic new in release 1.2
(``write_event`` in the register block's read-back copies, explained
above), and coverage reached 100% of lines and 99.2% of branches
(``runs/release_1_2.rst``).
