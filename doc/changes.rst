Release changes
===============

Release 1.0
-----------

Release 1.0 is the first release, the design, flow and views of commit
b0720f8, signed off on run ``close3``.

Release 1.1
-----------

Release 1.1 adds a summary of the records' fade flags to ``STATUS``, so that
the host learns that positions faded without reading every quality byte.
The ports, the output record, the other registers and the specified timing
are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``STATUS`` bit 4
     - reads 0, ignores writes
     - ``faded``: set by every record with its fade bit at 1, sticky, write 1 to clear, kept through ``CONTROL.restart`` and BIST, reset by ``rst_n`` (interface specification, Registers)
   * - ``ID``
     - 0xDA5D0104
     - 0xDA5D0104, unchanged, so host software for either release runs on both
   * - scan
     - every flop on one of four chains
     - the ``faded`` flop outside the chains (interface specification, Test mode)

The change is made as a metal-only ECO on release 1.0's layout. The new flop
and its gates are spare cells of release 1.0 (the flop is an
``sg13g2_dfrbpq_1``), and only the wiring on Metal1 to Metal5 changes, so
that only those masks are made again. A spare flop has no scan input, which
is why the new flop is not on a scan chain.

``make eco-sources`` writes the sources of release 1.1, the RTL and
testbench of release 1.0 with the patches in ``eco/`` applied. Release 1.1
is the design, flow and views of commit bc59c98, signed off on run
``rel11``.
