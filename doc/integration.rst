Integration notes
=================

The chip sits between a 14-bit, 100 MS/s ADC and the host FPGA of a
fiber-monitoring unit, and takes over the demodulation that the FPGA did on
the previous board. The pinout is the previous board's: ADC on the west edge,
host output on the east edge, SPI, reset and test pins on the north edge, and
supply pads alone on the south edge. The register map and the datapath
arithmetic are in the interface specification and the chip specification.
Figures measured on a layout are collected under Layout figures, each with
the run that gave it.

Supplies
--------

The chip has two supply domains:

.. list-table::
   :header-rows: 1

   * - domain
     - nets
     - pads
     - feeds
   * - core, 1.2 V
     - ``VDD``, ``VSS``
     - six ``sg13g2_IOPadVdd``, six ``sg13g2_IOPadVss``
     - the standard cells and the ten SRAM macros, through a ring and straps on TopMetal1 and TopMetal2
   * - pad ring, 3.3 V
     - ``IOVDD``, ``IOVSS``
     - four ``sg13g2_IOPadIOVdd``, four ``sg13g2_IOPadIOVss``
     - the drivers and receivers of every signal pad

Every signal pad belongs to the 3.3 V domain, so the ADC, the host and the
SPI master see 3.3 V I/O. The supply pads sit on every side. Positions are
counted counter-clockwise from the south-west corner, as in the pinout view,
and the ring position is given in parentheses.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - south
     - 6
     - 1 (1), 5 (5)
     - 2 (2), 6 (6)
     - 3 (3)
     - 4 (4)
   * - east
     - 15
     - 5 (11)
     - 6 (12)
     - 7 (13)
     - 9 (15)
   * - north
     - 12
     - 12 (33)
     - 11 (32)
     - 8 (29)
     - 7 (28)
   * - west
     - 22
     - 7 (40), 18 (51)
     - 6 (39), 17 (50)
     - 13 (46)
     - 11 (44)

Connect every supply pad. Each clock pad sits between the two pads of an I/O
supply pair, ``adc_clk`` at west position 12 and ``out_clk`` at east
position 8. The core power of the workload and the static IR drop at that
power are given under Layout figures.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off command measures the power on the bench's workload run (four
live frequencies, full-scale input, range 2,048, several pulses), at
100 MHz, the typical corner (1.20 V, 25 C) and 10 pF on every output pad.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (``rel11``)
     - release 1.2 (``r12b``)
   * - whole chip
     - 109.9 mW
     - 84.9 mW
   * - output and input pads (board loads of 10 pF at 100 MHz on ``out_clk``)
     - 24.3 mW
     - 24.3 mW
   * - core: standard cells and SRAM macros
     - 85.6 mW
     - 60.6 mW

Size the 1.2 V supply for the core figure with margin for your workload
and temperature, about 51 mA at the typical corner in release 1.2.
The pads' share follows the board's load on the outputs. The split by unit
is in the power record (``runs/power.rst``).

Power-up and reset
------------------

No order between the two supplies is specified for the chip. Keep ``rst_n``
low while the supplies come up, and tie ``test_mode`` and ``scan_en`` low on
the board. Every flop has an asynchronous reset, so ``rst_n`` clears the chip
as soon as it falls. Its release passes through a two-flop synchronizer on
``adc_clk``, so ``adc_clk`` must run when you release it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - release
   * - ``rst_n`` low
     - 30 ns, 3 ``adc_clk`` cycles, with both supplies stable
     - every register, the datapath, BIST and its results, the SPI logic, the history (the next pulse has no history)
     - The synchronizer's second flop rises on the second ``adc_clk`` edge after ``rst_n`` rises, and the core acts on register writes and pulse starts from the third edge. A release close to an edge can take one edge more.
   * - ``spi_cs_n`` high
     - 40 ns, 4 ``adc_clk`` cycles, one ``spi_sck`` period at 25 MHz
     - the SPI frame logic: bit counter, shift register, ``spi_miso``
     - at the fall of ``spi_cs_n``
   * - ``CONTROL.restart`` written 1
     - one register write
     - the channelizer, records in flight, the framer and the history state, but no register
     - It acts at the ``adc_clk`` edge after the one at which the write takes effect (interface specification, When settings take effect).

After a core reset the 40 ns of ``spi_cs_n`` come from the RTL. The SPI frame
logic stays cleared until a two-flop synchronizer on ``adc_clk`` has seen
``spi_cs_n`` high and a blocking flop behind it has fallen, which takes three
``adc_clk`` cycles. The constraints allow 10 ns more for ``spi_cs_n`` to reach
the synchronizer. The flops in the ``spi_sck`` domain that hold the address,
the write word and the request toggles for the core are cleared by the core
reset alone.

Follow this order at power-up:

1. Bring up ``VDD`` and ``IOVDD`` with ``rst_n`` low, ``spi_cs_n`` high and
   ``spi_sck`` low.
2. Start ``adc_clk`` and keep ``rst_n`` low for at least 30 ns (3 cycles)
   after both supplies are stable. While ``rst_n`` is low, ``out_clk`` runs,
   ``out_data``, ``out_valid`` and ``out_frame`` are 0, and ``spi_miso`` is 0.
3. Release ``rst_n`` and keep ``spi_cs_n`` high for at least 60 ns
   (6 ``adc_clk`` cycles) after that, two cycles for the core to leave reset
   and 40 ns for the SPI logic.
4. Read ``ID`` as described under SPI and registers. A frame that starts
   earlier is refused and returns the status byte 0x00. Raise ``spi_cs_n``
   for 40 ns and repeat the read.

A frame in progress when ``rst_n`` falls is lost. ``rst_n`` in operation
resets the whole chip, and you then program every register again.

ADC interface
-------------

The chip registers ``adc_data[13:0]`` and ``pulse_start`` on the rising edge
of ``adc_clk`` (100 MHz), which you route from the ADC's forwarded clock
output. They may change from 0 to 4.5 ns after a rising edge at the pins and
must then hold until the next rising edge, so the chip needs 5.5 ns of setup
and 0 ns of hold at its pins. The ADC inputs met this budget in the sign-off
of run close3.

The number code is selectable. After reset the chip reads ``adc_data`` as
two's complement. Set ``CONTROL.offset_binary`` (bit 1) for an ADC that gives
offset binary. The chip then inverts bit 13 after the input register, which
turns offset binary into two's complement. The bit acts at once. Every write
to ``CONTROL`` sets both ``enable`` (bit 0) and ``offset_binary`` from the
written word, so include your code bit in every ``CONTROL`` write, also when
you start BIST or a restart.

A pulse start is the first word sampled with ``pulse_start`` high after a
word sampled with it low. Hold ``pulse_start`` high for at least one cycle.

Host interface
--------------

``out_clk`` is the core clock, forwarded from a leaf of the clock tree next
to the output registers through an output pad of the same kind as the data
(``sg13g2_IOPadOut16mA``). It lags ``adc_clk`` at the pins by roughly the
core clock's insertion delay (see Layout figures) plus the delay of the output
pad, so you must clock the host's capture registers from ``out_clk``.

The chip launches ``out_data``, ``out_valid`` and ``out_frame`` on the core
clock edge that it forwards as ``out_clk``. At the pins, into a 10 pF board
load each, they change only after ``out_clk`` rises and settle at least
4.0 ns before its next rising edge. The host may therefore need up to 4.0 ns
of setup, and its hold time must be 0 ns or less. The data paths are built with
more delay than the ``out_clk`` path so that they never change before
``out_clk`` rises at the pin. The setup and hold margins of the layout are
given under Layout figures.

Each position of an accepted pulse gives a record of four bytes on four
consecutive cycles, most significant byte first:

.. list-table::
   :header-rows: 1

   * - byte
     - ``out_data``
     - ``out_valid``
     - ``out_frame``
   * - 0
     - phase[23:16]
     - 1
     - 1 for position 0 of a pulse, else 0
   * - 1
     - phase[15:8]
     - 1
     - 0
   * - 2
     - phase[7:0]
     - 1
     - 0
   * - 3
     - quality, with bit 7 fade, bit 6 no history and bits 5:0 the magnitude average in half-octave steps
     - 1
     - 0

``phase`` is the accumulated phase of the position in units of 1/65,536 turn
and wraps. Between records ``out_valid`` is 0 and ``out_data`` is 0. Records
of one pulse start exactly D cycles apart (8 for F = 4), in position order,
so ``out_valid`` is high for four cycles of every eight during a pulse. The
flags and the magnitude code are defined in the chip specification (Unwrap and
history state). A restart or a BIST start cuts a record that is on the pins
short after the byte being sent.

Every record leaves the chip the same fixed number of cycles after the
``adc_clk`` edge that samples its window's last ADC word, 43 cycles
(interface specification, Output record). The host can therefore gate ranges
by counting cycles from ``out_frame``.

SPI and registers
-----------------

SPI runs in mode 0 at up to 25 MHz, asynchronous to ``adc_clk``, most
significant bit first. The host changes ``spi_mosi`` and ``spi_cs_n`` within
16 ns after a falling edge of ``spi_sck``, and the chip samples ``spi_mosi``
on the rising edge. The chip launches ``spi_miso`` on a rising edge, and it
reaches the pin within 20 ns and holds past the next rising edge, where the
host samples it. The chip is the only device on ``spi_miso``, and the pad
always drives. Keep ``spi_cs_n`` high for at least 40 ns between frames.

Rising edges are counted from 1 after ``spi_cs_n`` falls:

.. list-table::
   :header-rows: 1

   * - edges
     - write frame (40 edges)
     - read frame (48 edges)
   * - 1 to 8
     - command, bit 7 = 0 and bits 6:0 the address
     - command, bit 7 = 1 and bits 6:0 the address
   * - 9 to 16
     - data[31:24]
     - status byte on ``spi_miso``, 0x5A if accepted, 0x00 if refused
   * - 17 to 40
     - data[23:0], committed on edge 40
     - data[31:8] on ``spi_miso``
   * - 41 to 48
     - not used
     - data[7:0] on ``spi_miso``

A write frame that ends before edge 40 writes nothing. A committed write takes
effect in the core within 5 ``adc_clk`` cycles of edge 40. The registers and
their reset values are listed in the interface specification (Registers).
Program them in this order after reset:

.. list-table::
   :header-rows: 1

   * - step
     - address
     - register
     - what you write and what it sets
   * - 1
     - 0x00
     - ``ID`` (read)
     - Expect 0xDA5D0104 (F = 4) and the status byte 0x5A.
   * - 2
     - 0x01
     - ``CONTROL``
     - 0x0 for a two's complement ADC, 0x2 for offset binary. ``enable`` stays 0, so no pulse is accepted while you program the rest.
   * - 3
     - 0x08 to 0x0B
     - ``NCO_STEP_0`` to ``NCO_STEP_3``
     - the phase step per sample of each probe frequency, 2^32 per turn, round(2^32 x f / 100 MHz) for a tone at f in the ADC signal
   * - 4
     - 0x10 to 0x13
     - ``NCO_OFFSET_0`` to ``NCO_OFFSET_3``
     - the NCO phase at sample 0 of each pulse
   * - 5
     - 0x04
     - ``RANGE``
     - positions per pulse, 16 to 2,048 (the chip clamps other values)
   * - 6
     - 0x05
     - ``START_OFFSET``
     - samples from the pulse start to window 0 (see Aligning positions)
   * - 7
     - 0x18 to 0x1B
     - ``GAIN_0`` to ``GAIN_3``
     - the combiner gain of each frequency, 128 for unity
   * - 8
     - 0x06
     - ``THRESHOLD``
     - the fade threshold on the combined magnitude
   * - 9
     - 0x07
     - ``LEAK``
     - the shift of the magnitude average
   * - 10
     - 0x01
     - ``CONTROL`` (optional)
     - 0x8 or 0xA starts BIST (see Memory BIST).
   * - 11
     - 0x01
     - ``CONTROL``
     - 0x1 or 0x3 sets ``enable``. The next pulse start is accepted, and its records carry the no-history flag. Records of the second pulse on carry phase.

Steps 3 to 9 may come in any order, because no pulse is accepted before step
11 and the first accepted pulse takes every value written before it. You can
read each register back to check it.

In operation, a write to an NCO register, ``RANGE`` or ``START_OFFSET``
applies from the next accepted pulse and restarts the history, even if the
value is the same. That pulse carries the no-history flag. ``GAIN_f``,
``THRESHOLD`` and ``LEAK`` change without a restart. The interface
specification (Registers, When settings take effect) leaves the order free
for a write of these three that takes effect between a pulse's acceptance and
the arrival of its first record at the unit, ``START_OFFSET`` + D + 40 cycles
later. Such a write may apply to that pulse or to the next one. Write them
at least that long after a pulse start, or between pulses, to know which
pulse takes them.

Release 1.1 sets ``STATUS.faded`` (bit 4) when a record leaves with its fade
bit at 1, so that you can poll one register instead of every quality byte.
The flag is sticky. Write 1 to bit 4 to clear it, and read ``STATUS`` again
before you act, since a fade that meets the clear keeps the flag set.
``CONTROL.restart`` and BIST leave it alone, and ``rst_n`` clears it. On
release 1.0 the bit reads 0 and a write of 1 to it does nothing, and ``ID``
reads 0xDA5D0104 on both releases.

Aligning positions
------------------

Record p is the CIC output at the end of samples p*D to p*D + D - 1 after
``START_OFFSET``. Its response spans the 29 samples ending there and is
centred 14 samples before its window's last sample, 10.5 samples (1.3
positions) before the window's centre. Set ``START_OFFSET`` so that
position 0 falls where the host wants it, allowing for that delay.

Pulse timing
------------

A pulse start is accepted only after the previous pulse has taken its last
window sample. For range R and offset O, the shortest pulse period is
O + R * D cycles. An earlier pulse start is ignored and sets
``STATUS.overrun``. Clear the flag by writing 1 to it. A pulse start with
``CONTROL.enable`` at 0 is ignored without a flag.

Memory BIST
-----------

BIST runs March C- on all ten SRAM macros in parallel. It overwrites every
word, so the first pulse accepted after it carries the no-history flag. Run
it before you set ``enable``, or between pulses, since a BIST start ends the
pulse in progress and drops its records in flight.

1. Write ``CONTROL`` with ``bist_start`` (bit 3) and your ``offset_binary``
   bit, 0x8 or 0xA. This write also clears ``enable``.
2. Poll ``STATUS`` until ``done`` (bit 2) is 1. BIST takes about 10,300
   ``adc_clk`` cycles (103 us). This is an estimate, since it rests on the
   read timing of the kit's SRAM models.
3. Read ``STATUS.failed`` (bit 3). If it is 1, read ``BIST_FAIL`` to find
   the failing macro.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - meaning
   * - ``STATUS`` (0x02)
     - 1
     - BIST busy
   * - ``STATUS`` (0x02)
     - 2
     - BIST done, cleared when BIST starts
   * - ``STATUS`` (0x02)
     - 3
     - BIST failed, the OR of every ``BIST_FAIL`` bit
   * - ``BIST_FAIL`` (0x03)
     - 2f + b
     - history macro of frequency f, bank b (frequencies 0 and 1 in the north row, 2 and 3 in the south row)
   * - ``BIST_FAIL`` (0x03)
     - 8 + b
     - phase macro b (bank 0 upper, bank 1 lower in the east column)

Bank 0 holds positions 0 to 1,023 and bank 1 positions 1,024 to 2,047, so a
failing macro affects only its half of the range. The results stay until the
next BIST start or ``rst_n``. A BIST start while BIST runs is ignored. Pulse
starts during BIST are ignored without an overrun.

Test mode
---------

With ``test_mode`` high, ``scan_clk`` clocks every flop and ``rst_n`` drives
every reset directly, bypassing the synchronizer. ``adc_clk`` and ``spi_sck``
are not used. The test pins and the pins they take over are:

.. list-table::
   :header-rows: 1

   * - pin
     - in shift
     - in capture
   * - ``test_mode``
     - held high
     - held high
   * - ``scan_clk``
     - 25 MHz, forwarded on ``out_clk``
     - 25 MHz, forwarded on ``out_clk``
   * - ``scan_en``
     - held high
     - low, a tester input
   * - ``rst_n``
     - tester input, held high except to test resets
     - tester input
   * - ``adc_data[3:0]``
     - scan inputs of chains 0 to 3
     - tester inputs
   * - ``out_data[3:0]``
     - scan outputs of chains 0 to 3
     - tester outputs
   * - ``adc_data[13:4]``, ``pulse_start``, ``spi_cs_n``, ``spi_mosi``
     - tester inputs
     - tester inputs
   * - ``out_data[7:4]``, ``out_valid``, ``out_frame``, ``spi_miso``
     - tester outputs
     - tester outputs

The tester timing is the same in shift and capture, against the rising edge
of ``scan_clk`` at its pin (period 40 ns), with 10 pF on every output:

.. list-table::
   :header-rows: 1

   * - signal
     - timing at the pins
   * - tester inputs, with the scan inputs and, in capture, ``scan_en``
     - change from 0 to 16 ns after a rising edge and hold until the next one
   * - tester outputs, with the scan outputs
     - valid from 20 ns after the rising edge that launches them until the next rising edge

Chain n enters on ``adc_data[n]`` and leaves on ``out_data[n]``. The flow cuts
the flops into four bands of equal count from south to north, one chain each,
and gives the remainder to the lowest-numbered chains. Each chain runs from
the ADC pads in the west to the output pads in the east, with any flops on
the SPI clock at its end. The lengths are given under Layout figures, and the order of
every chain is in the scan chain report of the hand-off. A load takes as many
shift cycles as the longest chain. The SRAM macros are not in the chains, and
BIST tests them.

In release 1.2 the four chains hold every one of the 7,240 flops, 1,810
each, ``STATUS.faded`` included. The 93 clock gates pass the clock while
``scan_en`` is high, so every flop shifts whatever the gates' functional
enables hold. In capture, ``scan_en`` is low and each gate follows its
functional enable, as in operation, so a gated register captures only when
its enable, itself loaded by scan, is set. Release 1.1 kept the 7,238 flops
of release 1.0 on the chains and its ``STATUS.faded`` flop, a spare
``sg13g2_dfrbpq_1`` without a scan input, off them.

The two clock muxes are plain multiplexers. Change ``test_mode`` only while
``rst_n`` is low, so that a glitch on either clock tree meets flops held in
reset.

Metal-only ECO
--------------

Spare groups are placed over the whole core for a change in the metal layers
alone. In release 1.0 every standard cell lies within 150 um of a complete
group. Each group N holds ten cells, whose outputs are left open:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs
   * - ``spare_N_tielo``
     - ``sg13g2_tielo``
     - drives the net ``spare_N_lo``
   * - ``spare_N_tiehi``
     - ``sg13g2_tiehi``
     - drives the net ``spare_N_hi``
   * - ``spare_N_nand2_0``, ``spare_N_nand2_1``
     - ``sg13g2_nand2_1``
     - A and B on ``spare_N_lo``
   * - ``spare_N_nor2_0``, ``spare_N_nor2_1``
     - ``sg13g2_nor2_1``
     - A and B on ``spare_N_lo``
   * - ``spare_N_inv_0``, ``spare_N_inv_1``
     - ``sg13g2_inv_1``
     - A on ``spare_N_lo``
   * - ``spare_N_mux2``
     - ``sg13g2_mux2_1``
     - A0, A1 and S on ``spare_N_lo``
   * - ``spare_N_flop``
     - ``sg13g2_dfrbpq_1``
     - D and CLK on ``spare_N_lo``, RESET_B on ``spare_N_hi``

Release 1.2, built on all layers, places the same 128 groups again and
uses none (``doc/spares.csv``). Release 1.1 was made as a metal-only ECO,
by the scripts in ``eco/`` of commit bc59c98 on release 1.0's final
database. Use them as the pattern for a metal-only change of release 1.2:

1. Rebuild release 1.0's final database from this checkout. ``make finish
   views`` does it, and ``make check-start`` compares the rebuilt start with
   the release: the spare list and pinout equal the committed
   ``doc/spares.csv`` and ``doc/pinout.csv``, and the DEF has the release's
   SHA-256.
2. Write the RTL change as a patch in ``eco/`` (``make eco-sources`` applies
   it to a copy of ``rtl/``), and synthesize the new RTL with release 1.0's
   synthesis script (``make eco-synth``). That netlist is the reference of
   the equivalence check.
3. Compare the two synthesized netlists register by register (``make
   eco-compare``). For release 1.1 the comparison found one new register,
   ``faded_flag``, and one changed one, ``read_word[4]``, and nothing else.
4. Write the changed registers' next-state logic as spare gates
   (``eco/patch.tcl``). Reuse decodes that release 1.0 already makes, and
   let the script check each one against its function. Put each gate on
   the free spare of its type nearest to the logic it joins, and count an
   unused group 150 um farther, so that the patch takes few groups.
5. Tap an existing signal on the net of its buffer tree nearest to the gate
   that has fewer than eight loads, because Liberty's fanout limit of 8
   holds. On the first trial the core reset and ``read_event_n`` took a
   ninth load where they were first found, and the sign-off electrical
   check failed.
6. Clock a spare flop from a core tree leaf with fewer than eight sinks that
   is not on the path to the latest sink of release 1.0, and take its reset
   from the core reset net of a neighbouring register. The flop has no scan
   input and stays off the chains.
7. Cut each used input from its tie net and leave unused inputs tied. Move
   no cell and no fill cell. Route only the nets whose pins changed, on
   Metal2 to Metal5 with Metal1 for pin access, and mend an antenna
   violation with a jump to a higher layer, never with a diode.
8. Repeat a wire longer than 400 um with an inverter pair of one group
   halfway. In release 1.1 the set term runs 627 um from the unwrap to the
   SPI registers.
9. Stream the layout with seal ring and fill as the finish stage does, and
   compare every layer and datatype of the GDS with the released one
   (``make check-masks``). Only Metal1 to Metal5 and Via1 to Via4 may
   differ.
10. Write the views again and mark the used spares (``make eco-views``,
    ``doc/spares_1_1.csv``), and sign off with the release's configuration,
    which holds the base layers, placement, pins and outline to the start
    and TopMetal1, TopMetal2 and their vias to the release
    (``signoff/das_demod_1_1.toml``, ``[frozen]``).

Release 1.1's patch used four groups (79, 87, 88 and 95), after which the
spare reach over the unused groups was beyond 150 um for part of the core
around them. Release 1.2 starts again with every group complete (Layout
figures). In step 1, rebuild release 1.2's final database and compare it
with the release in the same way, and in step 6 the new flop is a plain
spare flop outside the chains as before.

Layout figures
--------------

These figures come from the runs that the sign-off command passed: run
close3 for release 1.0 (sign-off at commit b0720f8), run rel11 for release
1.1 (sign-off at commit bc59c98) and run r12b for release 1.2 (sign-off at
commit 8e8772f), each ``make signoff`` in a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - limit
   * - host outputs into 10 pF, setup and hold margin
     - setup +2.67 ns at the slow corner, hold +0.12 ns at the fast corner (the flow's clock report after the ECO)
     - every port budget passes in sign-off (the same output paths)
     - every port budget passes in sign-off
     - 0 ns
   * - clock insertion from the ``adc_clk`` pad, latest, operation at the slow corner
     - 3.48 ns
     - 3.48 ns
     - 2.74 ns
     - 3.5 ns (3.2 ns target of release 1.2)
   * - clock insertion from the ``scan_clk`` pad, test modes at the slow corner
     - 3.27 ns
     - 3.28 ns
     - 2.73 ns
     - 3.5 ns (3.2 ns target of release 1.2)
   * - worst hold margin inside the chip
     - +0.050 ns at the fast corner, in operation and in the test modes
     - +0.050 ns
     - +0.050 ns
     - 0 ns
   * - worst setup margin, operation at the slow corner
     - +0.113 ns
     - +0.113 ns
     - +0.177 ns
     - 0 ns (+0.10 ns target of release 1.2)
   * - power at the workload, typical corner
     - 110.0 mW
     - 109.9 mW
     - 84.9 mW
     - 97.0 mW target of release 1.2
   * - static IR drop of the core supply
     - 0.54% (6.5 mV) at 110.0 mW of workload power
     - 0.54% (6.5 mV) at 109.9 mW
     - 0.43% (5.1 mV) at 84.9 mW
     - 1.6%
   * - scan chain lengths
     - chains 0 and 1 with 1,810 flops, chains 2 and 3 with 1,809
     - the same chains, ``STATUS.faded`` off them
     - four chains of 1,810 flops, every flop on one
     - balanced
   * - spare groups in the committed spare list
     - 128, every cell within 142.9 um of one
     - 124 complete and unused, 1,046 cells beyond 150 um of them, farthest 231.4 um
     - 128, every cell within 142.2 um of one
     - every cell within 150 um of a group
   * - core utilization (standard cells without fill and decap, and macros, over the core)
     - 52.9%
     - 52.9%
     - 52.3%
     - 51% to 55% (53% planned)

Hand-off views
--------------

``make views`` writes the views of the final layout to
``build/flow/base/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``das_demod.v``, ``das_demod_pg.v``
     - the final netlist, without and with supply connections
   * - ``das_demod.lef``
     - the abstract of the chip, with its bond pads as pins
   * - ``das_demod_func.sdc``, ``das_demod_shift.sdc``, ``das_demod_capture.sdc``
     - the constraints of each mode as the timing tools read them
   * - ``das_demod_slow.spef``, ``das_demod_typ.spef``, ``das_demod_fast.spef``
     - extracted parasitics, one file per corner from the kit's extraction rules
   * - ``das_demod_slow.lib``, ``das_demod_typ.lib``, ``das_demod_fast.lib``
     - timing models of the chip, each written in a session with its corner alone
   * - ``pinout.csv``
     - every pad of the ring, one row each (committed as ``doc/pinout.csv``)
   * - ``spares.csv``
     - every spare cell with its place and tie connections, for a metal-only change (committed as ``doc/spares.csv``)

The pinout lists the 55 pads counter-clockwise from the south-west corner,
with positions on a side counted in the same direction. Its columns are the
ring position, side, position on the side, bond pad centre (x and y in um), pad
instance, pad cell, port, direction, function in operation and in test mode,
and supply domain. A supply pad's port is the net it feeds.

The spare list has a row for each input pin of a spare cell, with the tie net
and the tie cell that drives it, and a row for each tie cell's output. Its
other columns are the group, instance, cell, placement point in um (the
lower-left corner, as in DEF) and orientation.

The GDS with seal ring and fill is ``build/flow/base/final.gds``, and the
scan chains in order are in ``build/flow/base/reports/scan_chains.txt``.

The pattern file is committed, since it is made once for a netlist. The
fault list and the coverage report are written again by ``make atpg`` and by
the grading in ``make patterns-check`` (``build/atpg/grade/``):

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``atpg/das_demod.patterns.gz``
     - the chain test and 1,368 stuck-at patterns with their expected responses, and the netlist checksum they were made on (test specification, Pattern file)
   * - ``build/atpg/run/faults.txt``
     - every fault with its class, unit, detecting pattern and cause, written by ``make atpg``
   * - ``build/atpg/run/coverage.txt``
     - the coverage by class and unit, uncollapsed and collapsed

The test specification gives the tester procedure for the scan patterns and
the memory BIST.
The kit's extraction rules hold one nominal model, so the slow and fast
SPEF files scale its capacitance by 1.12 and 0.88 (``flow/extract.tcl``),
the factors that the sign-off command states for those corners; resistance
is the same in all three. The sign-off command's own corner
parasitics are in its run folder (``parasitics/``).

Three-frequency part
--------------------

``das_demod_f3`` is the cost-down part for shorter fiber. It has the pins,
supplies, clocks, SPI frame, resets and test mode of ``das_demod``, and you
integrate it the same way. It launches three probe frequencies and takes
D = 6 samples per position, so what differs for the host is the following.

.. list-table::
   :header-rows: 1

   * - item
     - ``das_demod``
     - ``das_demod_f3``
   * - fiber per position
     - 8 m
     - 6 m
   * - longest range, ``RANGE`` 2,048
     - 16.4 km
     - 12.3 km
   * - records
     - 8 cycles apart
     - 6 cycles apart
   * - shortest pulse period, range R and offset O
     - O + 8R cycles
     - O + 6R cycles
   * - latency, last sample of a position to its first output byte
     - 43 cycles
     - 41 cycles
   * - ``ID``
     - 0xDA5D0104
     - 0xDA5D0103
   * - frequency registers (``NCO_STEP_f``, ``NCO_OFFSET_f``, ``GAIN_f``)
     - f = 0 to 3
     - f = 0 to 2; the addresses of f = 3 read 0 and ignore writes
   * - ``BIST_FAIL``, history macro of frequency f, bank b
     - bit 2f + b, bits 0 to 7
     - bit 2f + b, bits 0 to 5
   * - ``BIST_FAIL``, phase macro b
     - bit 8 + b
     - bit 6 + b
   * - SRAM macros
     - ten
     - eight

Read the ``ID`` register first and take the number of frequencies from its
low byte, so that one host program serves both parts. A tester program for
``das_demod_f3`` expects 0xC0 in ``BIST_FAIL`` when both phase macros fail,
never 0x300.

The record's response spans the 21 samples that end at its window's last
sample, and its centre lies 10 samples before that sample, 1.25 positions
before the centre of its own window. Set ``START_OFFSET`` with that delay in
mind, as on ``das_demod``.

The decimator takes its record with a shift of 13 at D = 6, so a full-scale
input reaches 0.63 of the 16-bit record, and the combined magnitude is 0.30
of what ``das_demod`` gives for the same input (chip specification,
Three-frequency level). Scale ``THRESHOLD`` by 0.30 to keep the same fade
level. The quality byte's magnitude code reads about 3.5 half-octaves
lower, 37 at full scale where ``das_demod`` reads 41.

``make views LEVEL=das_demod_f3`` writes the part's views to
``build/das_demod_f3/flow/base/views/``, under the same file names with
``das_demod_f3`` in place of ``das_demod``. The pinout and spare list are
committed as ``doc/pinout_f3.csv`` and ``doc/spares_f3.csv``, and the scan
patterns as ``atpg/das_demod_f3.patterns.gz``. The GDS top cell is
``das_demod_f3``.

