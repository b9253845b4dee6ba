Integration notes
=================

The chip sits between a 14-bit, 100 MS/s ADC and the host FPGA of a
fiber-monitoring unit, and takes over the demodulation that the FPGA did on
the previous board. The pinout is the previous board's: ADC on the west edge,
host output on the east edge, SPI, reset and test pins on the north edge.

Board connections
-----------------

* Route ``adc_clk`` from the ADC's forwarded clock output. The ADC data and
  ``pulse_start`` must be valid from 4.5 ns after the rising edge at the pins
  to the next rising edge (input delay 0 to 4.5 ns).
* The host samples ``out_data``, ``out_valid`` and ``out_frame`` on the rising
  edge of ``out_clk``. The chip launches them on the same ``adc_clk`` edge
  that it forwards as ``out_clk``, so they are valid from
  that edge to 4.0 ns before the next one, into a 10 pF board load. The host's
  hold time must be 0 ns or less. The data paths are built with more delay
  than the ``out_clk`` path so that they never change before ``out_clk``
  rises at the pin.
* SPI runs at up to 25 MHz in mode 0. ``spi_miso`` changes after the rising
  edge of ``spi_sck`` and is valid for a full period less 20 ns. The chip is
  the only device on ``spi_miso``; the pad always drives.
* Tie ``test_mode`` and ``scan_en`` low in the system.
* The core supply is 1.2 V (VDD, VSS) and the pad ring 3.3 V (IOVDD, IOVSS).

Start-up sequence
-----------------

1. Hold ``rst_n`` low for at least 30 ns with ``adc_clk`` running, then
   release it.
2. Raise ``spi_cs_n`` for at least 40 ns before the first frame.
3. Read ``ID`` and check the status byte 0x5A in the turnaround of the read.
4. Write the NCO steps and offsets, ``RANGE``, ``START_OFFSET``, the gains,
   ``THRESHOLD`` and ``LEAK``.
5. Optionally run BIST: write ``CONTROL.bist_start`` and poll ``STATUS``
   until BIST done (about 10,300 ``adc_clk`` cycles, 103 us).
6. Set ``CONTROL.enable``. The next pulse start is accepted, and its records
   carry the no-history flag. Records of the second pulse on carry phase.

Aligning positions
------------------

Record p is the CIC output at the end of samples p*D to p*D + D - 1 after
``START_OFFSET``. Its response spans the 29 samples ending there and is
centred 10.5 samples (1.3 positions) earlier. Set ``START_OFFSET`` so that
position 0 falls where the host wants it, allowing for that delay. Every
record leaves the chip the same fixed number of cycles after its window's last
sample, so the host can gate ranges by counting cycles from ``out_frame``.

Pulse timing
------------

A pulse start is accepted only after the previous pulse has taken its last
window sample. For range R and offset O, the shortest pulse period is
O + R * D cycles. An earlier pulse start is ignored and sets
``STATUS.overrun``; clear it by writing 1.

Test mode
---------

With ``test_mode`` high every flop runs on ``scan_clk`` (25 MHz). Four scan
chains enter on ``adc_data[3:0]`` and leave on ``out_data[3:0]``; ``scan_en``
selects shift. The chain lengths and order are listed with the netlist of the
hand-off.

Hand-off views
--------------

``make views`` writes the views of the final layout to
``build/flow/VARIANT/views/``:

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

The GDS with seal ring and fill is ``build/flow/VARIANT/final.gds``, and the
scan chains in order are in ``build/flow/VARIANT/reports/scan_chains.txt``.
The extraction rules hold one model for every corner, so the three SPEF
files carry the same wire parasitics; the sign-off command's own corner
parasitics are in its run folder (``parasitics/``).
