Pad exit length (Pad.fR)
========================

The kit's main DRC deck reports 726 markers of rule Pad.fR on the final GDS
of run ``gap``. The sign-off command does not count them, because they lie
inside the I/O cells, which it reads as black boxes. This record is the
project's own account of them.

Rule
----

The kit's layout rules (SG13G2 Layout Rules, section 6.9, Pad) give
Pad.fR as "Min. recommended Metal(n), TopMetal1, TopMetal2 exit length",
7.00 um, and state that pad rules are tested only within the pad
recognition layer. It is a recommended rule. The deck runs it only with
the recommended rules on, and its precheck mode leaves it out. The deck's
message is "Min. recommended <layer> exit length is 7.0 um".

Markers
-------

Every marker lies in the band 3 to 7 um inside the I/O cell from the edge
where the bond pad abuts it, across the 70 um width of the bond pad. The
counts per cell add up to the total, so neither routing nor fill takes part.

.. list-table::
   :header-rows: 1

   * - pad cell
     - pads
     - Metal2
     - Metal3, Metal4, Metal5, TopMetal1
     - TopMetal2
     - per pad
   * - sg13g2_IOPadIn
     - 23
     - 3
     - 1 each
     - 1
     - 8
   * - sg13g2_IOPadOut16mA
     - 12
     - 6
     - 1 each
     - 1
     - 11
   * - sg13g2_IOPadVdd, sg13g2_IOPadIOVdd
     - 10
     - 24
     - 1 each
     - 4
     - 32
   * - sg13g2_IOPadVss, sg13g2_IOPadIOVss
     - 10
     - 4
     - 1 each
     - 1
     - 9

Totals: Metal2 421, TopMetal2 85, and 55 on each of Metal3, Metal4, Metal5
and TopMetal1, for 726.

Cause
-----

The pad pin of each I/O cell is a stub 3 um deep on Metal2 to TopMetal2.
From 3 to 7 um the cell has no metal on Metal3 to TopMetal1, and only
separate fingers on Metal2 and TopMetal2, so the metal leaving the bond pad
is shorter than 7 um wherever a bond pad meets this pin. The flow places
``bondpad_70x70`` at offset (5, -70) um in each pad cell's frame
(``flow/pad_ring.tcl``), which is the offset of the flow platform's own pad
ring and of the kit's own I/O set-up for its reference flow.

Check on clips
--------------

Small GDS clips held the six pad cells of the ring with the bond pad at
several offsets, and the kit's deck ran on each (pad rules alone, then the
full main deck on two of them):

.. list-table::
   :header-rows: 1

   * - bond pad y offset (um)
     - Pad.fR markers
     - note
   * - -70 (the flow's, the platform's and the kit's)
     - 101
     - the same count per cell as on the chip, the only markers of the full deck
   * - -73
     - 0
     - the bond pad no longer touches the pin, so this is an open
   * - -67 (3 um overlap)
     - 3
     - one Metal2 marker each on the input and two ground cells; no other rule in the full deck
   * - -63 (7 um overlap)
     - 3
     - the bond pad's Metal2 and Metal3 would touch other metal of the output and supply cells
   * - -60
     - 89
     - new markers on Metal1 to TopMetal2

Decision
--------

The markers stand. They come from the kit's I/O cells with the kit's bond
pad at the kit's own offset, so they are a property of those cells. The one
offset that nearly clears them (3 um of overlap) would still leave about 33
Metal2 markers, departs from the kit's placement, and brings the passivation
opening 3 um closer to the cells' active area (from 8.14 to 5.14 um, against
the recommended 11.2 um of rule Pad.d1R, measured on the cell geometry; the
main deck does not check Pad.d1R). The assembly house should confirm the
bond pads with the kit's I/O cells as placed.

Not checked: the -67 um offset in the chip itself (fillers, LVS, the
command's DRC), and the older maximal deck.
