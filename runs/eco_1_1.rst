Release 1.1 ECO
===============

Release 1.1 adds ``STATUS.faded`` as a metal-only ECO on release 1.0's final
database. The trials ran the ECO stages (``eco/patch.tcl``,
``eco/finish.tcl``) at four threads on run ``close3``'s final database,
which has the same DEF as the rebuilt start, and the sign-off command's
groups one at a time on the result.

Register comparison
-------------------

``eco/compare_registers.py`` on release 1.0's and 1.1's synthesized
netlists, 4,096 random patterns at every flop, macro and pad input, 13 s::

    7238 registers before, 7239 after, 4096 random patterns
    new u_core.u_spi_regs.faded_flag
    changed u_core.u_spi_regs.read_word[4]

A first attempt with Yosys's ``equiv_simple`` and ``equiv_induct`` on both
flattened netlists was dropped: without names on the cut points at the
macros, pads and clock gates, 7,312 of 7,877 points stayed unproven after
five minutes. The comparison is a signature, not a proof. The sign-off
equivalence check proves the patched netlist against the resynthesized RTL.

Trials
------

``eco1`` placed the patch on six groups by plain nearest choice, so the
placement gained a cost of 150 um for opening a group (four groups after).
It routed in 10.7 min with no router or antenna violation, and then stopped
in the Tcl that recorded the patch cells after routing (``Ambiguous command
name "f"``), which wrote no database. The cause was not found. The record is
now written before routing.

``eco2`` routed 29 nets in 10.0 min, 0 violations, 0 antenna violations.
Finish took 9.6 min. The sign-off groups on it:

.. list-table::
   :header-rows: 1

   * - check
     - eco2
   * - equiv, rtl, structure, crossings, frozen, placement, routing, antenna, grid, macros, size, rebuilt
     - pass (frozen: 0 cells added, removed, resized or moved, 31 nets rerouted)
   * - slack, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass, setup +0.113 ns, hold +0.050 ns, as release 1.0
   * - electrical
     - fail, fanout 9 of at most 8 on ``net13407`` (core reset) and ``_042118_`` (``read_event_n``)
   * - own mask check against release 1.0's GDS
     - fail, ``Activ.filler 1/22`` and ``GatPoly.filler 5/22`` changed (six tiles each)

The patch had tapped each signal on the net where it was first found. Both
nets already had eight loads. ``eco3`` taps each signal on the net of its
buffer tree nearest to the patch cell with fewer than eight loads
(``write_event_n`` on ``net14622``, ``read_event_n`` on ``net13359``, the
core reset on ``net14027``), which left every tapped net at eight loads or
fewer.

``flow/fill_gds.py`` keeps its Activ and GatPoly tiles 1.5 um clear of every
instance in the top cell. Via cells are instances there, so rerouted wires
moved six tiles. The ECO's finish now takes the release's tiles
(``eco/base_fill.py``). Release 1.0's flow is unchanged, since its fill is
released as it is.

Release run rel11
-----------------

``make signoff`` at eight threads ran the same stages on the rebuilt start
(``runs/release_1_1.rst``). The register comparison gave the same two
registers, the patch took the same 13 spare cells and taps as ``eco3``,
and routed in 5.5 min with 96, 5, 2 and 0 violations over the router's
passes and no antenna violation. The figures against ``eco2``:

.. list-table::
   :header-rows: 1

   * - figure
     - eco2
     - rel11
   * - electrical
     - 19 of 28, fanout 9 on two nets
     - 28 of 28
   * - own mask check
     - Activ and GatPoly fill changed
     - only Metal1 to Metal5, Via1 to Via4 and their fill
   * - nets rerouted (``frozen``)
     - 31
     - 29
   * - setup, hold
     - +0.113 ns, +0.050 ns
     - +0.113 ns, +0.050 ns
   * - clock insertion, ``adc_clk``, slow (own check)
     - not run
     - 3.479 ns

What was not run: the strict antenna deck probe of release 1.0 is a probe
outside ``make signoff`` (``runs/release_1_1.rst``).
