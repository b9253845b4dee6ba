Three-frequency level
=====================

``das_demod_f3`` was built from the RTL of ``das_demod`` with the define
``DAS_DEMOD_F3`` (commit 80a1e02). Its synthesis gave 62,668 logic cells
after buffer removal, of which 5,985 flops, and 821,783 um2 of standard
cells before scan; the eight macros take 1,368,988 um2.

First full pass (run ``f3a``)
-----------------------------

Run ``f3a`` is ``make views LEVEL=das_demod_f3`` at commit 000d9a0, six
threads, with the core sized by the floorplan stage from the synthesized
cells: scan flops added and 18% allowed for the tree and repairs, for 53%
at 1.3:1::

   Standard cells: 62668, 821783 um2 (5985 flops, scan adds 86873 um2)
   Planned cells 1072215 um2, core for 53%: 4606045 um2, 2447.0 x 1882.3 um
   Die 3177 x 2615 um, core 2447.04 x 1882.44 um at (364.80, 366.66)
   west side: 22 pads, gap 9.3 um
   Band 1209.5 um high, phase channels 177.7 um

The west side's 22 pads fit with 9.3 um between them, so the core sets the
die. The four chains came out at 1,497, 1,496, 1,496 and 1,496 flops.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed placement
     - 51% design area; worst setup +0.12 ns (placement estimate); spare groups 97 on the grid and 4 added, farthest cell 145.8 um
   * - global route (``7_route``)
     - no overflow; Metal2 24.6%, Metal3 20.0% of the resources; setup -0.44 ns before the tree
   * - clock tree, slow corner
     - 5,910 sinks, latency 2.12 to 2.90 ns (placement estimate)
   * - global route after repair
     - no overflow, setup TNS -45.5 ns on the global route's estimate (das_demod at the same stage of run ``r12b``: -29.1 ns)
   * - detailed route
     - 0 violations after the antenna rounds
   * - routed ECO
     - 20 slow SRAM input nets buffered, one clock-skew move, worst setup +0.207 ns and hold +0.052 ns on the rerouted database
   * - final, slow corner (extracted)
     - ``adc_clk`` latency 1.73 to 2.41 ns, clock pin slew up to 155 ps; output hold +0.865 ns and setup +2.691 ns against ``out_clk``
   * - utilization of the routed chip
     - 52.5%: 1,050,732 um2 of standard cells without fill and decap and 1,368,988 um2 of macros in a core of 4,606,406 um2

At the tree stage the placement estimate gave the output registers'
clock pins 305 to 584 ps of slew, because the tree builder hung them straight
on H-tree branches 400 to 1,400 um away. The extracted route gave at most
155 ps on any register clock pin, so no step was added for them.

The outline was then fixed from these cells: (1,050,732 + 1,368,988) / 0.53
is 4,565,509 um2, 2,436.22 by 1,874.01 um at 1.3:1, which the floorplan
snaps to 2,436.00 by 1,874.88 um in a die of 3,166 by 2,607 um
(8,253,762 um2). ``signoff/das_demod_f3.toml`` holds the die area as a goal
of at most 8,260,000 um2.

Fixed outline (run ``f3r``)
---------------------------

Run ``f3r`` is a fresh clone of commit 5d45094, which fixed the outline,
building ``make views LEVEL=das_demod_f3`` on six threads in 84 minutes,
beside the sign-off of release 1.2's test views::

   Core 2436.22 x 1874.01 um: planned utilization 53.5%
   Die 3166 x 2607 um, core 2436.00 x 1874.88 um at (364.80, 366.66)
   west side: 22 pads, gap 9.0 um

.. list-table::
   :header-rows: 1

   * - stage
     - ``f3a``
     - ``f3r``
   * - core
     - 2,447.04 x 1,882.44 um
     - 2,436.00 x 1,874.88 um
   * - global route after repair: Metal2, Metal3 usage; overflow
     - 24.6%, 20.0%; none
     - 25.9%, 21.7%; none
   * - setup TNS at global route (estimate)
     - -45.5 ns
     - -47.9 ns
   * - detailed route
     - 29 min, 0 violations
     - 36 min, 0 violations
   * - routed ECO, worst setup and hold (flow's extraction)
     - +0.207 ns, +0.052 ns
     - +0.204 ns, +0.054 ns
   * - utilization of the routed chip
     - 52.5%
     - 53.0% (1,050,202 um2 of cells, the own check's limits 51% to 55%)
   * - scan chains
     - 1,497, 1,496, 1,496, 1,496
     - the same

The sign-off command on ``f3r``'s build, at commit 8b5537d, which added the
pinout and spare list, passed every check that it reached (timing 63 of 63
items, lock, rebuilt, equivalence, crossings, coverage, mutants, gate-level
simulation) but one::

   FAIL  clocks       15 of 18 items passed, 405 s
        fail slew/func/typ_1p20V_25C: 199.44 ps (at most 150), u_core.u_framer.out_data[0]$_DFF_PN0_/CLK; 4 of 5985 pins over

It was stopped during DRC, since the database was to change. The four pins
are the output registers of ``out_data[0]`` to ``out_data[3]``, next to
their pads on the east edge between 461 and 835 um high, on a clock net
whose driver stands 1,000 to 1,400 um west of them. The flow's own clock
report had given 220 ps at the slow corner and 199 ps at the typical
corner after the ECO; on ``f3a`` the same registers had 155 ps at the slow
corner, and its sign-off passed ``clocks``. At the tree stage the placement
estimate had shown the slow edge on both runs, which was taken for an
estimation error once ``f3a``'s extraction gave 155 ps: the tree builder's
result for outlying sinks depends on the placement, and on ``f3r`` the
extracted route kept the slow edge.

Fix: the routed ECO now gives register clock pins with more than 150 ps of
slew at the slow corner a ``sg13g2_buf_8`` beside them, one for the pins of
a net within 200 um of each other (commit 2f1296f). Release 1.2's worst
clock pin is 137 ps at the slow corner, so the step adds nothing there.
Run ``f3e`` took ``f3r``'s database on from ``11_eco`` with it (``make
views`` in the same clone after pulling 2f1296f, 28 minutes)::

   Slow clock pins, round 0: 1 on clknet_6_46__leaf_core_out_clk_regs, worst 154 ps, buffer at 2340.4 1264.7 um
   Slow clock pins, round 0: 4 on net15222, worst 243 ps, buffer at 2788.4 648.3 um
   ECO round 0: worst setup 0.204 ns, worst hold 0.054 ns on the rerouted database

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - before
     - after
   * - worst register clock pin slew, slow corner
     - 220 ps
     - 118 ps
   * - worst register clock pin slew, typical corner
     - 199 ps
     - 103 ps
   * - ``adc_clk`` latency at the slow corner
     - 1.680 to 2.503 ns
     - 1.680 to 2.504 ns
   * - output hold and setup against ``out_clk``, slow corner
     - +1.407 ns, +2.354 ns
     - +1.407 ns, +2.352 ns

The pinout and spare list came out equal to the committed ones.
