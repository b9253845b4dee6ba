DAS demodulator chip specification
==================================

The chip demodulates the backscatter of a distributed acoustic sensing
interrogator. The interrogator launches ``NUM_FREQ`` (F, default 4)
frequency-shifted probe pulses together, and a 14-bit ADC samples the
returning light at 100 MS/s. For every 8 m of fiber (one position) the chip
mixes each probe frequency to baseband, compares it with the same position of
the previous pulse, combines the frequencies weighted by their strength, and
accumulates the phase change. The host FPGA receives the unwrapped phase and a
quality byte for each position.

The ports, registers, the SPI frame, the output record and the resets are
specified in the interface specification (``doc/interface.rst``). This
document gives the datapath arithmetic, the schedule, the memories, the
clocking and the floorplan. The arithmetic is exact: the reference model
(``model/das_model.py``) follows it bit for bit, and the testbench compares
every output byte with the model.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - samples per position, D = 2F
     - 8 (F = 4)
   * - positions per pulse (``RANGE``)
     - 16 to 2,048
   * - cycles per position
     - D, fixed
   * - I/Q history macros, RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 2F (8)
   * - phase macros, RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2
   * - latency, last ADC sample of a position to its first output byte
     - fixed, at most 47 cycles (value in the interface specification)

Datapath
--------

All arithmetic is two's complement. ``a >>> k`` is an arithmetic shift right,
which rounds towards minus infinity. ``sext`` is sign extension.

Input
~~~~~

The ADC word ``adc_data[13:0]`` is registered at the pins together with
``pulse_start``. When ``CONTROL.offset_binary`` is 1, bit 13 is inverted after
the input register. The result is the signed sample ``s`` (-8,192 to 8,191).

Pulse acceptance and sample numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ADC words are numbered in the order in which they are sampled. A pulse start
belongs to word k when ``pulse_start`` is sampled low with word k-1 and high
with word k. The pulse is accepted when ``CONTROL.enable`` is 1, no BIST or
datapath restart is active, and the previous accepted pulse has already taken
its last window sample (at word k-1 or earlier). A pulse start that arrives
while the previous pulse is still active (including its start-offset wait) is
ignored and sets ``STATUS.overrun``. A pulse start with ``CONTROL.enable`` at 0
is ignored without a flag.

For an accepted pulse at word k, sample n (n >= 0) of the pulse is word
``k + START_OFFSET + n``. Position p (0 <= p < ``RANGE``) takes the window of
samples n = pD to pD + D - 1. The pulse ends with sample ``RANGE * D - 1``.

At acceptance the channelizer takes a snapshot of the NCO words, ``RANGE`` and
``START_OFFSET`` (the values last written before the acceptance cycle) and
decides the history state of the pulse (see below). Gains, threshold and leak
are taken by the units downstream when the first record of the pulse reaches
them, so a pulse is processed entirely with the settings that were written
before it was accepted.

NCO and mixers
~~~~~~~~~~~~~~

Each frequency f has a 32-bit step ``NCO_STEP_f`` and offset ``NCO_OFFSET_f``.
The phase for sample n is ``ph = (NCO_OFFSET_f + n * NCO_STEP_f) mod 2^32``,
so the accumulator is loaded with the offset at every accepted pulse. The
table index is ``i = ph[31:22]`` (1,024 steps per turn).

The quarter-wave table has 256 entries:
``T[j] = round(32767 * sin(2 * pi * (j + 0.5) / 1024))`` for j = 0 to 255
(round half away from zero; all entries are positive, T[0] = 101,
T[255] = 32,767). With ``q = i[9:8]`` and ``j = i[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin(i)
   * - 0
     - T[j]
   * - 1
     - T[255 - j]
   * - 2
     - -T[j]
   * - 3
     - -T[255 - j]

``cos(i) = sin((i + 256) mod 1024)``. The mixers form

* ``mi = s * cos(i)``, ``ui = mi >>> 11`` (18 bits)
* ``mq = s * (-sin(i))``, ``uq = mq >>> 11`` (18 bits)

CIC decimators
~~~~~~~~~~~~~~

Each of the 2F mixer outputs feeds a CIC decimator with N = 4 stages,
decimation R = D and differential delay 1. All integrators and comb delays are
cleared at every accepted pulse, so the decimator sees u[n] = 0 for n < 0 and
every pulse has the same filter state. With I4[n] the fourth running sum of u,
the value for position p is

``y[p] = v[p] - 4 v[p-1] + 6 v[p-2] - 4 v[p-3] + v[p-4]``, with
``v[p] = I4[pD + D - 1]`` and v[p] = 0 for p < 0.

Equivalently y[p] is the convolution of u with the coefficients of
``((1 - z^-D) / (1 - z^-1))^4`` (length 4(D-1)+1 = 29 for D = 8), ending at the
window's last sample. The gain is D^4 = 4,096 and the group delay is 2(D-1) =
14 samples, so a record's response is centred 14 samples before its window's
last sample, 10.5 samples (1.3 positions) before the window's centre. The
host aligns positions with ``START_OFFSET``. The registers are 30 bits
wide and wrap; the result is exact because ``|y| < 2^29``.

The record value is ``r = (y + 2^13) >>> 14``, saturated to -32,768 to
32,767. Each position gives ``I_f[p]`` and ``Q_f[p]`` for every f.

History and conjugate product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The I/Q memory of frequency f keeps ``{I_f[p], Q_f[p]}`` of the previous
accepted pulse (I in bits 31:16). For a pulse with history, the product with
the stored ``(Ih, Qh)`` is

* ``pr_re = I * Ih + Q * Qh``, ``a_re = pr_re >>> 8``
* ``pr_im = Q * Ih - I * Qh``, ``a_im = pr_im >>> 8``

``a`` fits 25 bits. Every record is written to the memory after the read, so
the next pulse finds it, whatever the history state.

Combiner
~~~~~~~~

``GAIN_f`` is an unsigned 8-bit gain, 128 for unity. The weighted sum is
``S = sum over f of ((a_f * GAIN_f) >>> 7)``, for the real and imaginary parts
separately. S fits 28 bits (``|S| < 5 * 2^24``).

CORDIC
~~~~~~

A vectoring CORDIC of 16 iterations gives the angle of S in 1/65,536 of a turn
and its magnitude. Internal x and y are at least 29 bits; z is 16 bits and
wraps.

1. Pre-rotation: if ``S_re < 0`` then ``x = -S_re``, ``y = -S_im``,
   ``z = 0x8000``; otherwise ``x = S_re``, ``y = S_im``, ``z = 0``.
2. For i = 0 to 15: if ``y >= 0`` then ``x, y, z = x + (y >>> i),
   y - (x >>> i), z + A[i]``, otherwise ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``. Both updates use the old x and y.
3. ``angle = z`` (signed 16 bits), ``mag = x >>> 4`` (24 bits, x never
   becomes negative).

``A[i] = round(65536 * atan(2^-i) / (2 * pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - A[i]
     - i
     - A[i]
   * - 0
     - 8192
     - 8
     - 41
   * - 1
     - 4836
     - 9
     - 20
   * - 2
     - 2555
     - 10
     - 10
   * - 3
     - 1297
     - 11
     - 5
   * - 4
     - 651
     - 12
     - 3
   * - 5
     - 326
     - 13
     - 1
   * - 6
     - 163
     - 14
     - 1
   * - 7
     - 81
     - 15
     - 0

Unwrap and history state
~~~~~~~~~~~~~~~~~~~~~~~~

Each pulse carries a history state h, decided at its acceptance:

* h = 0 for the first accepted pulse after reset, a datapath restart, a BIST
  run, or a write to any NCO word, ``RANGE`` or ``START_OFFSET`` that took
  effect before the acceptance (including a write of the same value);
* h = 1 for the next accepted pulse;
* h = 2 for every later pulse.

A write that takes effect after the acceptance of pulse n leaves pulse n alone
and makes pulse n+1 the h = 0 pulse.

The phase memory keeps, for each position, the accumulator ``acc`` (32 bits)
and the magnitude average ``avg`` (24 bits). With ``thr = THRESHOLD`` and
``k = LEAK``:

.. list-table::
   :header-rows: 1

   * - h
     - fade
     - acc written
     - avg written
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - mag < thr
     - 0 if fade, else sext(angle)
     - mag
   * - 2
     - mag < thr
     - acc if fade, else acc + sext(angle) mod 2^32
     - avg + ((mag - avg) >>> k)

The stored word is ``{flags[7:0], avg[23:0], acc[31:0]}`` with
``flags = {6'b0, nohist, fade}``. The record sent to the host has
``phase = acc[23:0]`` of the written value and
``quality = {fade, nohist, qmag}``, where ``nohist = (h == 0)`` and ``qmag`` is
the written average in half-octave steps: 0 when avg < 2, otherwise
``2 * m + avg[m-1]`` with m the index of the highest set bit (at most 47).

From release 1.1 a record with fade = 1 also sets the sticky flag
``STATUS.faded`` in the cycle in which the unwrap hands it to the framer
(``rec_valid & rec_quality[7]``), so the host learns of fades without reading
every quality byte. A record with h = 0 never sets it, since its fade is 0.

Schedule and memory access
--------------------------

Every unit after the channelizer has a fixed latency. The channelizer gives
all F records of a position at once, in the cycle after the window's last
sample has passed the integrators and combs. The conjugate product handles the
frequencies in turn, two cycles each, and the combiner gives the sum after the
last one. Records of one pulse are exactly D cycles apart, and the first
record of a pulse comes at least D cycles after the last record of the one
before, because a pulse cannot be accepted before the previous one has taken
its last sample.

Each memory macro is single-ported. For each position, the history macro of
frequency f in bank ``p[10]`` is read at address ``p[9:0]`` and written at the
same address fewer than D cycles later, with nothing else in between. The
phase macro of bank ``p[10]`` is accessed the same way. Because accesses to one
position lie within fewer than D cycles and consecutive records are at least D
cycles apart, the read of one position never meets the write of another in
the same cycle, whatever the pulse period. There is no prefetch and no write
buffer. A read returns the word of the previous pulse, since the write of the
current pulse comes after it.

Latency budget, in cycles from the edge that samples a position's last ADC word
to the edge that launches its first output byte, with the cycles that each
unit takes:

.. list-table::
   :header-rows: 1

   * - stage
     - budget
     - built
   * - input register
     - 1
     - 1
   * - channelizer (mixer, integrators, combs, round)
     - 10
     - 11
   * - conjugate product (F frequencies in turn, two cycles each)
     - 10
     - 13
   * - combiner
     - 4
     - 3
   * - CORDIC (two iterations a cycle)
     - 10
     - 9
   * - unwrap (memory read, update, write)
     - 4
     - 5
   * - framer and output register
     - 3
     - 1
   * - total (limit 47)
     - 42
     - 43

The conjugate product needs three cycles from its memory request to the
captured word before it can multiply, and the unwrap two. The mixer, the
combs and the product sum each take one more cycle than planned so that no
cycle holds more than one 30-bit carry chain at the slow corner. The total
stays within the limit.
The measured value is given in the interface specification.

Memory BIST
-----------

BIST runs March C- on all 2F + 2 macros in parallel, one operation per cycle,
with all-zero and all-one data:
up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0). That is
10 x 1,024 operations, about 10,300 cycles with the read pipeline. A read is
compared in the cycle after its data is captured at the macro. Each macro has
its own fail bit. BIST holds the datapath in restart for its whole run, and
the next accepted pulse after it has h = 0.

Unit interfaces
---------------

All units run on the core clock ``clk`` (``adc_clk``, or ``scan_clk`` in test
mode) and reset with ``rst_n``, asserted asynchronously and released
synchronously. ``restart`` is a level. The channelizer, the conjugate
product, the combiner and the CORDIC register it at their inputs, and the
unwrap and the framer act on it directly. While it is 1 a unit clears its
valid bits and state but keeps its configuration, so records in flight are
dropped whole and a record on the pins is cut short. A record interface
carries a one-cycle ``valid`` with its data. ``first`` marks position 0 of a
pulse, and ``hist`` is the pulse's history state. Configuration arrives on
the register bus ``cfg_we``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]`` (one
cycle per write, addresses of the register map). A unit keeps a pending copy
of its registers from the bus and loads its working copy when a record with
``first`` reaches it.

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - ``channelizer``
     - adc_data[13:0], pulse_start (pads), enable, offset_binary, restart, register bus
     - overrun (pulse), rec_valid, rec_first, rec_hist[1:0], rec_pos[10:0], rec_data[32F-1:0] ({I_f, Q_f} at [32f+31:32f])
   * - ``conj_product``
     - record from the channelizer, restart, iq_dout[64F-1:0]
     - iq_men[2F-1:0], iq_wen[2F-1:0], iq_addr[20F-1:0], iq_din[64F-1:0]; prod_valid, prod_first, prod_last, prod_hist[1:0], prod_pos[10:0], prod_freq[2:0], prod_re[24:0], prod_im[24:0]
   * - ``combiner``
     - product stream, restart, register bus
     - sum_valid, sum_first, sum_hist[1:0], sum_pos[10:0], sum_re[27:0], sum_im[27:0]
   * - ``cordic``
     - in_valid, in_x[27:0], in_y[27:0], in_tag[TAG_WIDTH-1:0], restart
     - out_valid, out_angle[15:0], out_mag[23:0], out_tag
   * - ``unwrap``
     - in_valid, in_first, in_hist[1:0], in_pos[10:0], in_angle[15:0], in_mag[23:0], restart, register bus, ph_dout[127:0]
     - ph_men[1:0], ph_wen[1:0], ph_addr[19:0], ph_din[127:0]; rec_valid, rec_first, rec_phase[23:0], rec_quality[7:0]
   * - ``framer``
     - rec_valid, rec_first, rec_phase[23:0], rec_quality[7:0], restart
     - out_data[7:0], out_valid, out_frame (registered)
   * - ``spi_regs``
     - spi_clk, spi_cs_n, spi_mosi, test_mode, test_rst_n; overrun, fade (release 1.1), bist_busy, bist_done, bist_fail[2F+1:0]
     - spi_miso; register bus, enable, offset_binary, restart_request, bist_start
   * - ``mbist``
     - start, iq_dout[64F-1:0], ph_dout[127:0]
     - busy, done, fail[2F+1:0], bist_en, bist_men, bist_wen, bist_addr[9:0], bist_bit
   * - ``sram_iq``, ``sram_phase``
     - men, wen, addr[9:0], din; bist_en, bist_men, bist_wen, bist_addr[9:0], bist_din
     - dout (the capture register at the macro pins)

Memory index m = 2f + bank for the history macros, and bank b for the phase
macros, whose fail bit is 2F + b. In a memory bus, macro m takes bits
[10m+9:10m] of an address bus and [32m+31:32m] (or [64b+63:64b]) of a data
bus.

Clocks and resets
-----------------

``adc_clk`` clocks the whole datapath. In test mode the clock mux ahead of the
core tree selects ``scan_clk``, and a second mux selects it ahead of the SPI
flops, so that every flop shifts on ``scan_clk``. ``out_clk`` is the core
clock forwarded from a tree leaf next to the output registers. ``spi_sck`` is
asynchronous to ``adc_clk``, and only the synchronizers and qualified holding
registers listed in the interface specification cross between them.

The core tree is built from the ``adc_clk`` pad through a buffered trunk to
the core clock mux, and the SPI flops have a small tree of their own below
the second mux. In the test modes ``rst_n`` and ``scan_en`` reach every flop,
so every flop counts for the port skew limit of 1.2 ns. The SPI tree is
therefore delayed on the mux's ``scan_clk`` input to within 0.8 ns of the
core tree's mean latency at the slow corner, and no further, because the
test modes' hold delay on ``spi_mosi`` and ``spi_cs_n`` grows with it. In
operation that hold delay lies inside the 4 ns window between the input
delay of 16 ns and the next rising edge of ``spi_sck``. The mux's
``spi_sck`` input is therefore delayed to the same target, within 0.8 ns of
the core tree's mean latency at the slow corner (about 1.3 ns of delay),
which ``spi_miso`` can lend from its 12 ns of output slack. Both targets are
set in the post-tree repair, ahead of any hold repair, and change only the
latency of the SPI flops, never the core tree. The routed ECO adds buffers
on the ``spi_sck`` input only if the SPI input still has less than 0.3 ns
of setup slack.

The core reset ``rst_n`` is asserted asynchronously and released through a
two-flop synchronizer on the core clock. In test mode the synchronizer is
bypassed so that scan controls the reset. The SPI frame logic is cleared
while ``spi_cs_n`` is high or while the core holds it blocked, and is never
released by anything but the fall of ``spi_cs_n`` (interface specification,
Resets).

Registers that load only under a condition are clocked through clock gates
(``sg13g2_slgcp_1``), one gate for each enable. The gate's test enable is
``scan_en``, so every gate passes the clock in scan shift, and in capture the
functional enable decides as in operation. Valid bits, request strobes,
counters, flags and synchronizers are never gated, nor is the SPI frame
logic on ``spi_sck``. Release 1.2 adds the gates of the units after the
decimation, whose registers load at most once in eight cycles, and of the
register block, whose words load only on register writes and reads.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated flops
     - enables
   * - channelizer (NCOs, CIC filters, pulse control)
     - 60
     - 2,448
     - register writes, pulse acceptance, comb and result loads (release 1.0)
   * - conjugate product
     - 8
     - 430
     - record valid, SRAM read slots, the two multiply halves, finish
   * - combiner
     - 6
     - 276
     - gain writes and loads, each stage's input valid
   * - CORDIC
     - 9
     - 767
     - each stage's input valid
   * - unwrap
     - 7
     - 354
     - threshold and leak writes and loads, each stage's input valid
   * - register block
     - 3
     - 415
     - register writes, register reads

A register behind a gate holds its value between loads, where it used to
take an unused value each cycle. Every reader of such a register samples it
together with the valid bit that was loaded with it, so the outputs are
those of release 1.1 in every cycle. The gates of the pending gain, the
pending threshold and leak, and the register block's read-back copies also
open while the core reset is asserted. These registers have reset values
other than zero, and the reset synchronizer's output is low from power-up
with no falling edge, so the gate lets a simulation's first clock edge load
them. In the chip their reset is asynchronous and the open gate changes
nothing.

Clock gates, the two clock muxes and the synchronizers are instances of the
wrappers ``clock_gate``, ``clock_mux`` and ``sync_bit``, which map onto the
kit's cells.

Floorplan
---------

Data flows from the west pads to the east pads through a logic band in the
middle of the core. The SRAM signal pins lie on Metal2 along one long edge and
their supply pins run upright on Metal4, so the macros are placed in R0 or MX
only.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north row, flush with the north and west core edges, R0 (pins face south)
     - history macros f0 b0, f0 b1, f1 b0, f1 b1
   * - south row, flush with the south and west core edges, MX (pins face north)
     - history macros f2 b0, f2 b1, f3 b0, f3 b1
   * - east column, flush with the east core edge, inside the band's height
     - phase macro 0 in R0 above phase macro 1 in MX, pins facing a channel between them, free channels above and below
   * - band, west end
     - channelizer, next to the ADC pads
   * - band, middle
     - conjugate product and combiner between the rows, CORDIC east of them
   * - channel between the phase macros
     - unwrap, framer and output registers, next to the output pads
   * - north-east corner
     - SPI slave, BIST controller and reset synchronizer

The history macros of a row stand 1.92 um (four sites) apart, because each
macro draws Metal1 0.06 um and NWell 0.78 um inside its edge, and abutted
macros break the kit's Metal1 space (M1.b) and NWell space (NW.b1) at every
joint. The history macro measures 416.64 x 336.46 um and the phase macro
784.48 x 336.46 um, 1.65 mm2 together. The core outline is fixed at RTL
freeze from the measured standard-cell area, for 53% utilization (standard
cells without fill or decap, plus macros, over the core area) at an aspect
ratio of 1.3. The floorplan stage derives it from the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - quantity
     - value (synthesis of commit 7fa41e6)
   * - standard cells after buffer removal, with scan flops
     - 982,392 + 105,061 um2
   * - allowance for the clock tree and repair
     - 18%
   * - planned standard cells
     - 1,283,195 um2
   * - core, (1,649,354 + 1,283,195) / 0.53
     - 5,533,111 um2, 2,682.24 x 2,063.88 um (1.30:1)
   * - die, core plus 45 um ring gap, 180 um pad and 140 um seal ring and bond pad a side
     - 3,413 x 2,796 um

The west side holds 22 pads and needs about 2,450 um of die height, so the
pads do not set the outline. The outline is fixed at RTL freeze. Measured on
the routed chip of run rel1, the standard cells take 1,267,224 um2 without
fill and decap and the macros 1,649,354 um2, which gives 52.7% of the
5,535,821 um2 core at 1.30:1.

Power grid: a VDD and VSS ring on TopMetal1 and TopMetal2 fed by the supply
pads, TopMetal1 and TopMetal2 straps over the whole core, Metal5 straps over
the standard cells and every macro (crossing the macro supply pins on Metal4),
and Metal1 rails. Signals use Metal1 to Metal5.

Three-frequency level
---------------------

``das_demod_f3`` is the same design at F = 3, for shorter fiber at lower
cost. It is built from the same RTL files with the define ``DAS_DEMOD_F3``,
which names the top ``das_demod_f3`` and sets ``NUM_FREQ`` to 3 in the top
module, the only place where the level is set. Every other size follows from
F as written above. The pins, pad ring, clocks, modes and constraints are
those of ``das_demod``.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``das_demod``
     - ``das_demod_f3``
   * - samples per position, D = 2F
     - 8
     - 6
   * - fiber per position
     - 8 m
     - 6 m
   * - longest range, 2,048 positions
     - 16.4 km
     - 12.3 km
   * - cycles per position
     - 8
     - 6
   * - shortest pulse period, in cycles
     - ``START_OFFSET`` + 8 ``RANGE``
     - ``START_OFFSET`` + 6 ``RANGE``
   * - history macros
     - 8 (f0 to f3, banks 0 and 1)
     - 6 (f0 to f2, banks 0 and 1)
   * - latency, last ADC sample to first output byte
     - 43 cycles
     - 41 cycles
   * - ``ID``
     - 0xDA5D0104
     - 0xDA5D0103
   * - ``BIST_FAIL`` bits of the phase macros
     - 8 and 9
     - 6 and 7

The conjugate product takes two cycles a frequency, so the latency is two
cycles shorter than at F = 4 and stays the same for every position.

Record scaling
~~~~~~~~~~~~~~

The CIC gain is D^4, 1,296 at D = 6. The record shift S is derived from D
as ``S = clog2(D^4) + 2``, 14 at D = 8 and 13 at D = 6, and the record is
``r = (y + 2^(S-1)) >>> S``, saturated to 16 bits. A fixed shift of 14 would
leave a full-scale input at 0.32 of the record and one bit unused. With
S = 13 the largest mixer output (131,068, at s = -8,192) gives
``|y| <= 1,296 x 131,068`` and a record of at most 20,735 in magnitude, 0.63
of full scale, so the record never saturates at D = 6.

The magnitudes that follow, for a full-scale input on every frequency, with
the same input on the previous pulse and unity gains:

.. list-table::
   :header-rows: 1

   * - quantity
     - ``das_demod``
     - ``das_demod_f3``
   * - record, ``|I + jQ|``
     - 32,767
     - 20,733
   * - product ``a``, per frequency
     - 4,194,048
     - 1,679,148
   * - combiner sum ``S``
     - 16,776,192
     - 5,037,444
   * - CORDIC magnitude ``mag`` (gain 1.6468, shifted by 4)
     - 1,726,648
     - 518,466
   * - quality magnitude code ``qmag``
     - 41
     - 37

``mag`` at F = 3 is 0.30 of its value at F = 4 for the same input, so a
``THRESHOLD`` that marks the same relative fade level is 0.30 of the value
used on ``das_demod``. With the largest gains (255) ``S`` stays below
2^24 at F = 3.

