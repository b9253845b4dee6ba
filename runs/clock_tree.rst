Clock tree
==========

Release 1.2
-----------

This section covers the tree of release 1.2 as ``make finish`` built it on
run ``r12a`` (a fresh clone, eight threads), and the trials on release 1.1's
placed database that decided its structure. The figures come from the
clock reports that the flow writes after each stage (``flow/clock_report.tcl``,
one corner at a time, 5% derates): at the tree stage with placement
parasitics, and after detailed routing with the routed wires extracted.

Release 1.1's tree drew 31.2 mW of its 109.9 mW at the workload (sign-off
of run ``rel11``, by ``scripts/power_units.py``), mostly in 1,005 cluster
buffers of sg13g2_buf_16 at about 20 uW each. Its latest sink,
``freq[1].u_cic_i.integrator4[2]``, arrived at 3.48 ns at the slow corner,
and the path to it showed three causes: the core clock mux drove the
register tree's root and the gates' tree root 430 um away (0.46 ns at a
0.41 ns slew, then 0.25 ns in the next buffer), four trunk buffers of
0.12 ns each over 1,494 um, and three balancing buffers ahead of a buffer
that drove both registers and further tree buffers, so that the registers
below its other branches were delayed with it.

What ``flow/8_cts.tcl`` does in release 1.2:

* The H-tree keeps sg13g2_buf_16, now every 500 um, and the two clustering
  levels use sg13g2_buf_8 (``-sink_clustering_buffer``). No dummy loads.
* The adc_clk trunk has a buf_16 every 700 um, two stages over the
  1,584 um to the mux.
* The core mux's only load is the register tree's root buffer beside it;
  the gates' tree hangs on that buffer's output.
* A gate whose registers would arrive later than 0.1 ns ahead of the latest
  free register is clocked from higher up the register tree, through an
  sg13g2_buf_8 beside the tap's driver (3 of the 93 gates on ``r12a``).
* A leaf buffer that drives further tree buffers besides its registers is
  balanced at its registers only (20 such leaves on ``r12a``).

.. list-table:: adc_clk at the slow corner
   :header-rows: 1

   * - figure
     - release 1.1 (``rel11``)
     - release 1.2 (``r12a``)
   * - sinks: free flops, gated flops, SRAMs
     - 4,707, 2,448, 10
     - 2,467, 4,690, 10
   * - tree stage: latency (middle of early and late), latest arrival
     - 2.801 to 3.515 ns, 3.719 ns
     - 2.220 to 3.062 ns, 3.250 ns
   * - tree stage: clock-pin slew, worst, typical corner
     - 54 ps
     - 173 ps
   * - routed: latency, latest arrival
     - 2.490 to 3.215 ns, 3.403 ns
     - 1.745 to 2.524 ns, 2.679 ns
   * - routed: clock-pin slew, worst, typical corner
     - 50 ps
     - 107 ps
   * - clock gates
     - 60
     - 93
   * - tree buffers (buf_16, buf_8, buf_4)
     - 1,891, 11, 1
     - 1,251, 648, 2
   * - balancing delay buffers
     - 474
     - 389
   * - dummy loads
     - 502
     - 0

The placement estimate uses the platform's clock wire resistance of
2.49 ohm/um. On release 1.1's extraction a 400 um trunk segment had 340 ohm
and 48 fF, about 0.85 ohm/um, so the estimate overstates long clock wires,
and the routed latencies come out 0.5 ns lower. The worst clock-pin slew at
the tree stage, 173 ps on registers of the conjugate product's hold gate
that the tree builder put 990 um apart on one leaf buffer, is 107 ps routed
(limit 150 ps at the typical corner). A split of such leaves by span was
tried (trial t4: 134 ps at the tree stage) and not kept, since the routed
slew passes.

.. list-table:: Trials on release 1.1's placement (``rel11``'s 6_detail.odb), tree stage, slow corner
   :header-rows: 1

   * - trial
     - change
     - latest arrival
     - own power estimate, registers and tree
   * - release 1.1
     - as built
     - 3.719 ns
     - 58.3 mW
   * - t1 (first)
     - buf_4 clusters, buf_8 H-tree every 300 um, buffer after the mux
     - 4.02 ns at the worst sink
     - not estimated
   * - t1
     - buf_8 clusters, buf_16 H-tree every 500 um, mux drives its root only, two-stage trunk, mixed leaves balanced at their registers
     - 3.243 ns
     - 47.0 mW
   * - t2
     - as t1 with buf_4 clusters
     - 3.413 ns
     - 42.4 mW
   * - t3
     - as t1 with late gates tapped from the register tree
     - 3.121 ns
     - 47.1 mW

Trial t2 saved 4.6 mW more than t1 for 0.17 ns of insertion delay, and
release 1.2 kept buf_8. On t1 the gated registers were the latest sinks
(up to 3.056 ns against 2.899 ns for free flops), which the gate taps of
t3 removed. On the first t1 the mux buffer stood in series with the root
buffer, and four balancing buffers ahead of a mixed leaf (``clkbuf_6_58__f``)
made its other branches 0.7 ns late, which led to the balancing change.
The estimates are ``scripts/power_estimate.tcl`` with the workload's
activity of run ``rel11``, matched by name (these trials keep release 1.1's
netlist): 110.3 mW in all for release 1.1 at the tree stage, 98.9 mW for t1
and 94.3 mW for t2.

Releases 1.0 and 1.1
--------------------

This record covers ``FLOW_VARIANT=repair make do-cts`` on the placed
database of the ``repair`` variant (``build/flow/repair/6_detail.odb``),
with 4 threads, and the clock reports that the target runs after it, one
corner loaded at a time (``flow/clock_report.tcl``). The stage takes 1.4
minutes and each report about a minute.

Structure
~~~~~~~~~

The tree builder runs with IHP's fanout limit in mind: clusters of 8 within
60 um, two levels of clustering, buffers every 300 um on the H-tree and
sg13g2_buf_16 at the root. Around it, ``flow/8_cts.tcl`` does the following
by hand.

* The out_clk pad and the ten SRAM clock pins are taken off the root net
  before the tree is built.
* The tree builder moves the core clock mux
  (``u_core.u_core_clock_mux.u_cell``) to the tree's root near the middle
  of the core. The 1,494 um from the adc_clk pad to the mux had one repair
  buffer left over from placement. It is replaced by four sg13g2_buf_16, the
  first beside the pad and then one every 400 um.
* The roots of the gated and SPI trees came out of the tree builder with a
  fanout of 16. The 17 nets are split by position into groups of 8, each
  with a copy of the driver.
* Each SRAM is clocked through its own sg13g2_buf_8 at its clock pin, fed
  from the tree net three buffers up from its nearest capture register. The macro then clocks about 0.3 ns ahead of the flops,
  which the read path uses (7.7 ns from the clock at the slow corner) and
  the address and write data inputs, with 2 ns or more to spare, give up.
* out_clk is driven by an sg13g2_buf_8 beside the leaf buffer that is
  nearest to the centre of the framer's ten output registers, from the net
  one level above that leaf. The output step of the repair then balances
  the data paths against it (see the post-tree repair record).
* Each clock gate (44 sg13g2_slgcp_1), and then each leaf buffer, whose
  registers' mean latency is more than 60 ps ahead of a target gets an
  sg13g2_buf_4 ahead of its clock input, round by round. The target is the
  free registers' mean latency at the slow corner plus 50 ps, so that the
  latest registers stay where they are. This added 69 buffers at the gates
  and 362 at the leaves.

The SPI tree (83 flops behind ``u_core.u_spi_clock_mux.u_cell``) is left as
the tree builder made it, apart from the fanout split at its root.

Figures
~~~~~~~

Latency is the middle of a register's early and late clock arrival, from
the adc_clk port (its driving cell and the pad included), with the SDC's
5% derates and placement parasitics. The latest arrival is the latest late
arrival at any clock pin.

.. list-table::
   :header-rows: 1

   * - adc_clk
     - slow
     - typical
     - fast
   * - latency, all 6,107 sinks
     - 2.534 to 3.152 ns
     - 1.728 to 2.166 ns
     - 1.254 to 1.589 ns
   * - mean latency
     - 2.961 ns
     - 2.009 ns
     - 1.452 ns
   * - flops without gates (4,067)
     - 2.864 to 3.152 ns
     - 1.937 to 2.166 ns
     - 1.383 to 1.589 ns
   * - flops behind the 44 gates (2,030)
     - 2.882 to 3.034 ns
     - 1.948 to 2.071 ns
     - 1.385 to 1.508 ns
   * - SRAM clock pins (10)
     - 2.534 to 2.734 ns
     - 1.728 to 1.900 ns
     - 1.254 to 1.406 ns
   * - skew, all sinks / flops only
     - 0.617 / 0.288 ns
     - 0.438 / 0.229 ns
     - 0.335 / 0.206 ns
   * - latest arrival
     - 3.338 ns
     - 2.292 ns
     - 1.680 ns
   * - clock pin slew, worst
     - 89 ps
     - 72 ps
     - 67 ps

spi_sck has 83 sinks at 1.354 to 1.371 ns (slow), 0.899 to 0.916 ns
(typical) and 0.623 to 0.641 ns (fast), with slews up to 40 ps.

Insertion delay stays under 3.5 ns at every corner, and clock slew under
the 150 ps limit at typical. report_clock_skew reads more than these
figures, since it adds uncertainty and the latest arrival of a launching
register against the earliest of a capturing one::

   Clock adc_clk
      3.47 source latency u_core.u_channelizer.wait_count[3]$_DFFE_PN0P_/CLK ^
     -2.03 target latency u_core.u_channelizer.freq[0].u_nco.u_phase_gate.u_cell/CLK ^

(from the first run, where the gates' own clock pins were still early).

Runs that decided the structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - latency, slow
     - skew, slow
     - latest arrival, slow
     - what changed
   * - 1
     - 2.613 to 3.304 ns
     - 0.691 ns
     - 3.498 ns
     - buffers every 100 um, mux left where placement put it, no balancing
   * - 3
     - 3.091 to 3.376 ns
     - 0.285 ns
     - 3.574 ns
     - new trunk every 250 um, 200 um on the tree, gates balanced
   * - 5
     - 2.534 to 3.056 ns
     - 0.522 ns
     - 3.238 ns
     - trunk every 400 um, 300 um on the tree, two clustering levels, SRAMs three levels up
   * - final
     - 2.534 to 3.152 ns
     - 0.617 ns (flops 0.288)
     - 3.338 ns
     - fanout split, leaves balanced as well as gates

In run 1 the gated registers were 0.3 to 0.5 ns early (2.61 to 2.98 ns
against 3.11 to 3.30 ns), since the tree builder treats the 44 gates as
macro sinks and gives them a shallower tree of their own. Its own latency
balancing inserted nothing (``CTS-0036 inserted 0 delay buffers``). Run 5
brought the latency down by 0.3 ns but spread the free flops over 0.37 ns;
balancing the leaves took that back to 0.29 ns for 0.1 ns more latest
arrival.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

* All figures are at placement, with the platform's wire RC for every
  corner; the routed figures are in the routing record.
* The SPI tree is not balanced against the core tree. In shift mode, where
  both trees carry scan_clk, the hold repair covers the crossings.
* No non-default rule is put on the clock nets (``-apply_ndr none``).
