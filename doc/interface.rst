Interface specification
=======================

This is what you see at the pins of ``das_demod`` and ``das_demod_f3`` and
in their registers. It
is complete enough to verify the chip from. The datapath arithmetic behind the
output bytes is in the chip specification (``doc/specification.rst``). It
describes releases 1.1 and 1.2, which add ``STATUS.faded`` to release 1.0.
Release 1.2 has the function of release 1.1 (Release changes).

Ports
-----

Every signal port goes through a pad cell: inputs through sg13g2_IOPadIn,
outputs through sg13g2_IOPadOut16mA.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - function
   * - ``adc_clk``
     - in
     - west
     - ADC forwarded clock, 100 MHz; clocks the whole datapath
   * - ``adc_data[13:0]``
     - in
     - west
     - ADC word, sampled on the rising edge of ``adc_clk``; two's complement, or offset binary with ``CONTROL.offset_binary``. In test mode bits 3:0 are the scan inputs
   * - ``pulse_start``
     - in
     - west
     - pulse start, sampled with ``adc_data``; a rising level marks the word of the pulse start
   * - ``out_clk``
     - out
     - east
     - ``adc_clk`` forwarded; the host samples the outputs on its rising edge
   * - ``out_data[7:0]``
     - out
     - east
     - output byte; 0 when ``out_valid`` is low. In test mode bits 3:0 are the scan outputs
   * - ``out_valid``
     - out
     - east
     - marks every byte of a record
   * - ``out_frame``
     - out
     - east
     - marks the first byte of position 0 of each pulse
   * - ``spi_sck``
     - in
     - north
     - SPI clock, mode 0, up to 25 MHz, asynchronous to ``adc_clk``
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SPI data in, sampled on the rising edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - north
     - SPI data out, launched on the rising edge of ``spi_sck``
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous
   * - ``test_mode``
     - in
     - north
     - 1 selects ``scan_clk`` for every flop and the scan ports; 0 for operation
   * - ``scan_en``
     - in
     - north
     - scan shift enable (test mode only)
   * - ``scan_clk``
     - in
     - north
     - scan clock, 25 MHz (test mode only)

The supply pads are VDD and VSS for the core and IOVDD and IOVSS for the pad
ring: six VDD and six VSS pads and four pairs of I/O supply pads.

Output record
-------------

Each position of an accepted pulse gives one record of four bytes on four
consecutive cycles, most significant first:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - phase[23:16]
   * - 1
     - phase[15:8]
   * - 2
     - phase[7:0]
   * - 3
     - quality: bit 7 fade, bit 6 no history, bits 5:0 magnitude average in half-octave steps

``phase`` is the accumulated phase in units of 1/65,536 turn and wraps. The
fade and no-history flags and the magnitude code are defined in the chip
specification (Unwrap and history state). ``out_valid`` is 1 on the four
bytes, and ``out_frame`` is 1 with byte 0 of position 0. Records of one pulse
start exactly D cycles apart (8 for F = 4), positions in order.

The latency from the ``adc_clk`` edge that samples a position's last ADC word
to the edge that launches byte 0 of its record is fixed at 43 cycles, the same
for every position and every pulse (limit 47).

SPI frame
---------

SPI mode 0, most significant bit first. The host changes ``spi_mosi`` and
``spi_cs_n`` on the falling edge of ``spi_sck`` and samples ``spi_miso`` on
the rising edge. Rising edges are counted from 1 after ``spi_cs_n`` falls. The
chip launches ``spi_miso`` on rising edge m for the host to sample on edge
m+1, and holds it at 0 outside the bits below.

.. list-table::
   :header-rows: 1

   * - edges
     - write frame (40 edges)
     - read frame (48 edges)
   * - 1 to 8
     - command: bit 7 = 0, bits 6:0 address
     - command: bit 7 = 1, bits 6:0 address
   * - 9 to 16
     - data[31:24]
     - turnaround: the chip sends the status byte on edges 9 to 16 (launched on 8 to 15)
   * - 17 to 40
     - data[23:0]; the write is committed on edge 40
     - data[31:8] on ``spi_miso``
   * - 41 to 48
     - ignored
     - data[7:0] on ``spi_miso``

The status byte is 0x5A when the frame is accepted and 0x00 when it is
refused. A frame is refused when the core is in reset or has not yet been
released to the SPI logic (see Resets). A refused frame writes nothing and
reads 0x00 in every byte. A write frame that ends before edge 40 writes
nothing. Bits after the end of a frame are ignored until ``spi_cs_n`` rises.
``spi_cs_n`` must stay high for at least one ``spi_sck`` period (40 ns)
between frames.

A committed write takes effect in the core within 5 ``adc_clk`` cycles of edge
40. A read returns the register's value taken by the core during the
turnaround byte.

Registers
---------

Word addresses, 32-bit data. Unlisted addresses and bits read 0 and ignore
writes. Frequency registers exist for f < ``NUM_FREQ``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0xDA5D0104 (F = 4)
     - {16'hDA5D, 8'h01, 8'(NUM_FREQ)}. Releases 1.1 and 1.2 keep version 0x01. They only add ``STATUS.faded``, which reads 0 and ignores writes on release 1.0, so host software for any release runs on all three
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] enable: accept pulse starts. [1] offset_binary: invert ``adc_data[13]``. [2] restart: writing 1 restarts the datapath, reads 0. [3] bist_start: writing 1 starts BIST, reads 0
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - [0] overrun, sticky, write 1 to clear. [1] BIST busy. [2] BIST done (cleared when BIST starts). [3] BIST failed (any fail bit). [4] faded (release 1.1), sticky, write 1 to clear: set by every record with its fade bit at 1, and so never by a no-history record. Reset by ``rst_n``, not by ``CONTROL.restart`` or BIST
   * - 0x03
     - ``BIST_FAIL``
     - R
     - 0
     - bit 2f+b: history macro of frequency f, bank b. Bit 2F+b: phase macro b
   * - 0x04
     - ``RANGE``
     - RW
     - 2048
     - [11:0] positions per pulse. The clamp applies to the whole written word: a value below 16 stores 16, above 2,048 stores 2,048
   * - 0x05
     - ``START_OFFSET``
     - RW
     - 0
     - [15:0] samples from the pulse start to window 0
   * - 0x06
     - ``THRESHOLD``
     - RW
     - 0
     - [23:0] fade threshold on the combined magnitude
   * - 0x07
     - ``LEAK``
     - RW
     - 4
     - [3:0] shift of the magnitude average
   * - 0x08 + f
     - ``NCO_STEP_f``
     - RW
     - 0
     - [31:0] NCO phase step per sample, 2^32 per turn
   * - 0x10 + f
     - ``NCO_OFFSET_f``
     - RW
     - 0
     - [31:0] NCO phase at sample 0 of each pulse
   * - 0x18 + f
     - ``GAIN_f``
     - RW
     - 128
     - [7:0] combiner gain, 128 for unity

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``NCO_STEP_f``, ``NCO_OFFSET_f``, ``RANGE`` and ``START_OFFSET`` are taken at
  the next accepted pulse. A write to any of them, even of the same value,
  restarts history: that pulse has no history (h = 0).
* ``GAIN_f``, ``THRESHOLD`` and ``LEAK`` are taken without a restart, by each
  unit when the first record of a pulse reaches it. A pulse that is in
  progress keeps its settings to its last record. A write that takes effect
  between a pulse's acceptance and the arrival of its first record at the unit
  (``START_OFFSET`` + D + 40 cycles) may apply to that pulse or to the next
  one; the order is free, so write these registers at least that long after
  a pulse start, or between pulses.
* ``CONTROL.enable`` and ``CONTROL.offset_binary`` act at once. Clearing
  enable lets the current pulse finish.
* ``CONTROL.restart`` and ``CONTROL.bist_start`` act at the ``adc_clk`` edge
  after the one at which the write takes effect. No byte is launched from
  that edge on, and a pulse start sampled at either of the two edges is
  ignored without an overrun. Records in flight are dropped, the current
  pulse ends, and the next accepted pulse has no history.
* BIST acts as a restart that lasts until it ends. ``STATUS.busy`` rises at
  that edge, and pulse starts are accepted again from the edge after it
  falls. Pulse starts during BIST are ignored without an overrun. The next
  accepted pulse after BIST has no history. A BIST start while BIST runs is
  ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write to a register during a pulse
     - The pulse in progress keeps the settings it was accepted with; the next accepted pulse uses the new value. A write that takes effect in the same cycle as an acceptance belongs to the next pulse
   * - SPI write of an NCO word, ``RANGE`` or ``START_OFFSET`` shortly after a pulse start
     - The pulse keeps its snapshot and its history state. The following pulse takes the new value with h = 0
   * - BIST start during a pulse
     - The pulse ends at once; records in flight are dropped; no record is sent until BIST ends; the next accepted pulse has no history
   * - restart or BIST start while a record is on the pins
     - The record is cut short after the byte that is being sent; ``out_valid`` falls and no later byte of it follows
   * - restart or BIST start, and a pulse start sampled at the edge at which the write takes effect or at the next
     - The pulse start is ignored without an overrun
   * - ``pulse_start`` during a pulse, or during its start offset
     - Ignored. An ignored pulse start sets ``STATUS.overrun`` at the second ``adc_clk`` edge after the edge that samples it
   * - ``pulse_start`` with ``CONTROL.enable`` at 0
     - Ignored without a flag, whether or not a pulse is active
   * - pulse start right after the last window sample
     - Accepted; it may belong to the word right after the last sample
   * - read and write of one memory word
     - Cannot meet: each position's read and write lie fewer than D cycles apart and records are at least D cycles apart (chip specification, Schedule and memory access)
   * - SPI frame while the core is in reset
     - Refused: status 0x00, nothing written
   * - two SPI writes to the same register
     - The later one wins
   * - STATUS write 1 to overrun in the same cycle as a new overrun
     - The flag stays set
   * - STATUS write 1 to faded in the same cycle as a fading record (release 1.1)
     - The flag stays set. A record sets the flag at the ``adc_clk`` edge that launches its byte 0, 43 cycles after the edge that samples its last ADC word (Output record), and a write takes effect at an edge within 5 cycles after edge 40 (SPI frame). Seen from the ports, a clear whose edge 40 comes at least 5 cycles before that launch edge leaves the flag set, one whose edge 40 comes after it clears the flag, and one in between may do either
   * - restart or BIST start that first acts at the edge that would launch byte 0 of a fading record (release 1.1)
     - The record is dropped with no byte sent, and ``STATUS.faded`` is set all the same. A restart that acts one cycle earlier drops the record without setting it

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - release
   * - ``rst_n`` low
     - everything: registers to their reset values, the datapath, BIST, the SPI logic, history (next pulse h = 0)
     - 3 ``adc_clk`` periods (30 ns)
     - through a two-flop synchronizer on ``adc_clk``; the core accepts pulse starts and register writes from the third ``adc_clk`` edge after ``rst_n`` rises. The SPI logic is released at the first fall of ``spi_cs_n`` after that, once ``spi_cs_n`` has been high for at least 40 ns with the core out of reset
   * - ``spi_cs_n`` high
     - the SPI frame: bit counter, shift register, MISO
     - 40 ns
     - at the fall of ``spi_cs_n``
   * - ``CONTROL.restart``
     - channelizer, records in flight, framer, history state; not the registers
     - a write
     - a pulse start is accepted from the second edge after the write takes effect

A reset of one domain alone: ``spi_cs_n`` high clears only the frame. A
restart clears only the datapath. ``rst_n`` clears both domains. A frame in
progress when ``rst_n`` falls is lost, and a frame that starts while the core
is still in reset is refused even if the core leaves reset during it.

Test mode
---------

With ``test_mode`` at 1, ``scan_clk`` clocks every flop, the reset synchronizer
is bypassed so that ``rst_n`` drives every reset directly, the four scan chains
enter on ``adc_data[3:0]`` and leave on ``out_data[3:0]``, and ``scan_en``
selects shift. ``test_mode`` and ``scan_en`` are held at 0 in operation.

Every flop is on one of the four chains, which hold 1,810 flops each in
release 1.2. In release 1.1 the flop of ``STATUS.faded`` is a spare flop
outside the chains, so scan does not test it or the gates that drive it
there. Clock gates pass the clock while ``scan_en`` is 1.

Three-frequency level
---------------------

``das_demod_f3`` has the pins, SPI frame, resets and test mode of
``das_demod`` and the register map above with F = 3. It differs in what
follows.

.. list-table::
   :header-rows: 1

   * - item
     - ``das_demod_f3``
   * - ``ID``
     - 0xDA5D0103
   * - frequency registers
     - ``NCO_STEP_f``, ``NCO_OFFSET_f`` and ``GAIN_f`` for f = 0 to 2. Addresses 0x0B, 0x13 and 0x1B read 0 and ignore writes
   * - ``BIST_FAIL``
     - bits 0 to 5: history macro of frequency f, bank b at bit 2f + b. Bits 6 and 7: phase macros 0 and 1. Bits 8 and up read 0
   * - records
     - start exactly 6 cycles apart, one per 6 m of fiber
   * - latency
     - 41 cycles from the edge that samples a position's last ADC word to the edge that launches byte 0, the same for every position and pulse (limit 47)
   * - shortest pulse period
     - ``START_OFFSET`` + 6 ``RANGE`` cycles. A pulse start that comes earlier is ignored and sets ``STATUS.overrun``
   * - scan chains
     - four chains from ``adc_data[3:0]`` to ``out_data[3:0]``, with the flop counts given in the test specification

The combined magnitude is 0.30 of its value on ``das_demod`` for the same
input (chip specification, Three-frequency level), so ``THRESHOLD`` must be
scaled by the same factor.

