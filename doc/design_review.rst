Design review
=============

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. The bench runs are those of the
verification plan. Rows R14 to R17 review the change of release 1.1,
``STATUS.faded``, rows R18 to R21 the clock gates and clock tree of
release 1.2, rows T1 to T6 the production test of release 1.2, and rows D1
and D2 the three-frequency level ``das_demod_f3`` of release 1.3, in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pulse period of 16,387 cycles at range 2,048 is not a multiple of D. If the decimation realigns to the new pulse while the integrators keep their state, positions 0 to 3 come out between -7.7 and +4.8 times their true value, differently every pulse.
     - high
     - Integrators and combs are cleared, and the NCO phases loaded, at every accepted pulse.
     - bench ``test=r1`` against the model
   * - R2
     - With N = 4 the CIC response spans 29 samples, so a record carries weight from the two previous positions. Counted from another sample, the latency could read 50 cycles.
     - medium
     - A record is the CIC output at the end of its own window. The specification states the response and its group delay, and latency counts from the window's last sample. N stays 4 to reject the other probes.
     - bench ``test=r2`` (a step at one position) and the latency figure of ``test=workload``
   * - R3
     - An NCO retuned by 1 kHz, or the range raised from 1,024 to 2,048, between pulses: the next products mix old and new settings (59 degrees at position 2,047) or read words never written, and the error stays in the accumulators unflagged.
     - high
     - A write to an NCO word, the range or the start offset restarts history. The first pulse after it is flagged no-history, and the next loads the magnitude average from its own magnitude.
     - bench ``test=r3``
   * - R4
     - Back-to-back pulses with new gains and threshold written during pulse n: positions 2,043 to 2,047 of pulse n are still in the pipeline when pulse n+1 starts and would be judged with the new settings.
     - medium
     - Configuration is double-buffered. The first record of a pulse carries the load point down the pipeline, and each unit loads its working copy when it arrives.
     - bench ``test=r4``
   * - R5
     - ``rst_n`` released before ``adc_clk`` runs, then two writes and a read: the SPI side toggles twice while the core's flops are held, so both writes are lost and the read returns a reset value.
     - medium
     - The SPI frame logic is held clear until the core is out of reset and has seen ``spi_cs_n`` high. A frame in that time is refused: status 0x00, nothing written.
     - bench ``test=resets``
   * - R6
     - BIST started at position 100 of a 2,048-position pulse runs for 10,240 cycles. About 1,280 positions would read March patterns as history and leave unflagged. On a tester without pulse starts, a BIST start deferred to the next pulse never begins.
     - medium
     - BIST start and the datapath restart act at the edge after the write takes effect, not at the next pulse. BIST holds the datapath in restart to its end, and history restarts after it.
     - bench ``test=bist``
   * - R7
     - A flop clocked by ``spi_cs_n`` would be no SDC clock and would not shift on ``scan_clk``, leaving an unconstrained endpoint.
     - low
     - No flop is clocked by ``spi_cs_n``. It clears the frame logic asynchronously, and its release is timed against ``spi_sck``.
     - ``signoff run --early`` in CI; scan shift simulation through every flop
   * - R8
     - With the phase column beside the north row, the north-east pocket is walled in by macros. About 330 configuration, BIST and status nets would have about 120 tracks through a 29 um slot.
     - high
     - The phase column sits inside the band's height with free channels above and below. Configuration is held in the units and loaded over a 40-net register bus.
     - global route of the placed chip without overflow, congestion map in runs/
   * - R9
     - A core width set by a row of five macros (2,451 um or more) forces an aspect of 1.36 or more at 53% utilization.
     - medium
     - The core width follows the square root of 1.3 times the core area, and the east column overlaps the rows' x range within the band.
     - utilization and aspect check on the placed and final layouts
   * - R10
     - ``out_data`` and ``out_clk`` leave through the same pad type on the same edge. With a host hold time of 0 ns, hold misses by 0.30 ns at the slow corner and 0.48 ns at the fast corner.
     - medium
     - The output data paths get about 0.7 ns more delay than the ``out_clk`` path, by hold repair or by the choice of the ``out_clk`` leaf.
     - sign-off timing, output hold in func mode at both corners
   * - R11
     - Range 1,024, pulse period 8,192 + g cycles: with a prefetch of the next position and a write g cycles later, the read of position 0 of a pulse falls on the write of position 1,023 of the one before in the same single-port macro, and one access is lost every pulse, unflagged. The phase macros have the same hazard.
     - high
     - No prefetch. Each position's read and write lie fewer than D cycles apart, and records are at least D cycles apart, so the two can never meet, whatever the pulse period.
     - bench ``test=collide`` (ranges to 1,024, every period remainder modulo D)
   * - R12
     - An NCO write about 15 cycles after pulse n is accepted: if the restart were taken when the load point reaches the product and unwrap units, pulse n would be flagged without cause and pulse n+1, the first with the new word, would multiply by history from the old frequency without a flag.
     - high
     - The history state is decided once, at acceptance, with the snapshot of NCO words, range and offset, and travels with the records. A later write restarts history at the next pulse.
     - bench ``test=collide`` (the write right after a pulse start)
   * - R13
     - The number code of ``adc_data`` was not defined. An offset-binary ADC read as two's complement turns one LSB of noise around mid-scale into a full-scale swing, and model and bench would share the mistake.
     - medium
     - Two's complement by default; ``CONTROL.offset_binary`` inverts bit 13 after the input register. The interface specification states both.
     - bench ``test=offset``
   * - R14
     - A STATUS write of 1 to bit 4 that takes effect at the edge where a fading record sets the flag: with the clear ahead of the set, the flag reads 0 although that record leaves with its fade bit at 1, and a host that polls only ``STATUS`` misses the fade until the next one.
     - medium
     - The set has priority over the clear, as for ``overrun``. The interface specification states the case and how to aim a write at a record from the pins.
     - bench ``test=fade``, which measures from the pins the edge at which a write takes effect and sweeps a write of 1 to bit 4 across the last fading record of a pulse at three phases of the SPI clock. The model refuses a STATUS access that may meet a fading record, so no case file holds one.
   * - R15
     - ``THRESHOLD`` above every magnitude and a restart, BIST run or NCO write: the next pulse has no history, and all its positions compare below the threshold. A flag set from ``mag < THRESHOLD`` would report a fade after every restart, although no record of that pulse is flagged.
     - medium
     - The flag takes the fade bit of the record that the unwrap hands to the framer (``rec_valid & rec_quality[7]``), which is 0 whenever h = 0.
     - bench ``test=fade`` (a no-history pulse at threshold 0xFFFFFF, after the configuration and after a restart); model check ``test_faded_sticky``
   * - R16
     - A host that restarts the datapath or runs BIST after a fading pulse, before it polls ``STATUS``: a flag cleared with the datapath state, as the framer and the history state are, loses the fade although its records were sent.
     - medium
     - The flag lives in the register block, which a restart and BIST leave alone. Only ``rst_n`` and a write of 1 clear it.
     - bench ``test=fade`` (reads after a restart and after BIST); model check ``test_faded_kept_by_restart_and_bist``
   * - R17
     - The flag is a spare ``sg13g2_dfrbpq_1`` wired in the metal-only ECO, which has no scan input. It and the spare gates that drive it are off the four chains of 7,238 flops, so scan leaves their stuck-at faults untested.
     - low
     - None, because a scan flop would change the base layers. The interface specification states it (Test mode).
     - bench ``test=fade`` on the RTL and in the gate-level simulations of the ECO's netlists
   * - R18
     - Registers with reset values other than zero behind a gate that opens only on register writes: in simulation the reset synchronizer's output is low from time zero without a falling edge, so they keep zero. ``LEAK`` then reads 0 for 4, and the quality byte differs from the model.
     - medium
     - The gates of the pending gain, the pending threshold and leak, and the read-back copies also open while the core reset is asserted. In the chip the reset is asynchronous, and the open gate changes nothing.
     - bench ``test=spi`` (every reset value read back), ``test=offset`` and ``test=overrun`` (the quality byte)
   * - R19
     - With 4,690 of 7,240 flops behind gates, and the gates on a tree of their own as deep as the registers' leaf buffers, each gate and its own buffers add about 0.7 ns, so the gated registers become the latest sinks and set the insertion delay. On trial t1 (release 1.1's placement, tree stage) gated registers reached 3.056 ns against 2.899 ns for the free ones.
     - medium
     - A gate whose registers would arrive later than 0.1 ns ahead of the latest free register is clocked from higher up the register tree, through a buffer beside the tap.
     - own clock insertion check (limit 3.2 ns) on the final layout
   * - R20
     - A gate whose test enable is tied low or to ``test_mode`` alone stops the clock of its registers in scan shift whenever its functional enable is low, and their chain shifts nothing.
     - high
     - Every gate's test enable is ``scan_en``.
     - own scan shift simulation through all four chains of the final netlist
   * - R21
     - The conjugate product's 142 hold registers stand beside eight history macros in two rows 1,300 um apart, on one gate. The tree builder put registers 990 um apart on one leaf buffer, whose clock pins then had a 173 ps slew at the typical corner at the tree stage (limit 150 ps).
     - medium
     - None in the tree. The tree stage estimates clock wires at 2.49 ohm/um, about three times the 0.85 ohm/um of release 1.1's extracted trunk, and routed and extracted the same registers' slew is 107 ps (run ``r12a``). A split of such leaves by span (134 ps at the tree stage) was tried and not kept.
     - sign-off ``clocks`` (clock-pin slew at the typical corner)
   * - T1
     - With the pads as black boxes, every input pad's core output (``test_mode``, ``scan_en``, ``scan_clk``, ``rst_n``, ``adc_data[3:0]``) is unknown and nothing is observed through the ``out_data`` pads, so no chain traces from pin to pin, or patterns are made at the core's ports and match neither the chip's pins nor a pad-level testbench.
     - high
     - The 35 signal pads are modelled by their function (``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA`` have no enables). Only the ten SRAM macros are black boxes. Supply pads, corners and fillers are counted apart.
     - chain trace of the ATPG run from each ``adc_data[k]`` pin to ``out_data[k]`` (four chains of 1,810, equal to the flow's stitch report); serial pattern simulation through the pads
   * - T2
     - The scan data, scan enable, clock and reset pins of 7,240 scan flops, the hold buffers in front of the scan data pins, the ``scan_en`` and ``scan_clk`` trees and the clock gates' test enables carry about a tenth of the faults and are detected only by shifting. Left ATPG untestable they cap the coverage, and in a netlist cut at the flops they drop out as unused.
     - high
     - A class DT-chain, credited only by fault simulation of the chain test on the final netlist. A fault whose only path ends at an SRAM input is ATPG untestable, never unused.
     - ATPG run (``runs/atpg.rst``): 73,307 uncollapsed faults DT-chain, 6,410 AU that reach only SRAM inputs, UU only for the spare cells and one buffer without a load
   * - T3
     - A full ATPG run on about 83,000 cells inside ``make signoff`` can push a clean-checkout sign-off past a working day. A purely combinational cut lets the gated flops load in every capture and makes SRAM outputs free inputs, so expected responses are wrong wherever a gate is closed or a wrapper reads.
     - high
     - The engine was timed on the CORDIC first, and ``make atpg`` has a time limit from that. Patterns are committed with the generator, the command line and the netlist checksum. ``make signoff`` grades them again and regenerates them only for another netlist. The model holds the scan mux, each clock gate's latch in a second clock frame, so that a gated flop holds under a closed gate, and an unknown on every SRAM output.
     - ATPG record (run times of the unit and of the chip); parallel-load simulation of every pattern on the final netlist
   * - T4
     - Crediting the 786,432 stuck-at faults of the SRAM arrays to the March BIST in the same figure would hide a shortfall of the logic.
     - medium
     - The 95% is judged on the cell-pin list alone. The arrays' March C- coverage is given apart, by its own fault model. No cell fault is credited to the BIST.
     - test specification (March C- coverage of the arrays); coverage report
   * - T5
     - Icarus applies SDF only to the specify paths it matches, and the kit's scan flop gives its clock-to-Q arcs under conditions on SCE, so a serial run can show races that the chip does not have, or pass while a hold window is missed.
     - medium
     - Each SDF run counts matched and unmatched entries and fails on an unmatched cell entry, the SRAM models excepted with the reason. The fast-corner run is seen failing once on a planted shift hold fault. The sign-off command's shift-mode hold at the fast corner (+0.050 ns, run ``r12b``) stands as the hold proof.
     - serial pattern simulations with SDF at the slow and fast corners; the planted hold fault
   * - T6
     - A repair buffer of the final netlist (``fanout19488``) drives a net with no load. Its four faults can never be detected.
     - low
     - None. It is one ``sg13g2_buf_1`` and changes no function. Its faults are UU and listed.
     - ATPG fault list (unit "no load")
   * - D1
     - At F = 3 the BIST reports phase macro b at bit 2F + b, so a stuck cell in both phase macros reads ``BIST_FAIL`` 0xC0, not the 0x300 of F = 4. A netlist check or tester program written for bits 8 and 9 would pass a failing phase macro on ``das_demod_f3`` and blame history macros that the part does not have.
     - high
     - Bit 2F + b names phase macro b, bits 6 and 7 at F = 3, as the interface specification's general rule says. The shared RTL is not changed. The netlist BIST check takes the expected word from the level (0x300 or 0xC0), and the test specification gives the F = 3 tester procedure.
     - netlist BIST check of ``das_demod_f3`` with the faulty model expecting 0xC0, and seen failing with 0x300 expected (``make check-faults LEVEL=das_demod_f3``)
   * - D2
     - The decimator took the record as (y + 2^13) >>> 14 for every D. At D = 6 a full-scale input gives y = 1,296 x 131,052 and a record of 10,366, 0.32 of full scale: one bit of the record is unused, products and magnitudes are a quarter of what a shift of 13 gives, and a threshold set for 0.63 of full scale would flag healthy positions as faded.
     - high
     - The record shift is a parameter of the decimator derived from F (``clog2(D^4) + 2``: 14 at D = 8, 13 at D = 6), and the specification and the model's rounding follow it. At F = 4 the synthesized netlist is release 1.2's.
     - bench run ``test=offset +case=fullscale`` at F = 3 against the model (peak record 20,731 within the bound of 20,735); ``make synth-check`` (``das_demod``'s synthesized netlist, without source locations, equal to run ``r12b``'s)
   * - T7
     - A fault that the patterns possibly detect in the engine's own simulation and that SAT then proves untestable, or finds to need a known SRAM output, is written as AU, because the SAT step overwrites the grade's flag. On ``das_demod`` 683 such faults would read PT (PT 711, AU 9,707) instead of AU.
     - low
     - None yet. The test coverage is the same either way, since PT and AU both count against it. The fix keeps the flag (PT) and is listed as open.
     - fault sample run ``s1`` and the engine's own fault simulation (``runs/atpg.rst``)

