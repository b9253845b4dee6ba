Release 1.3
===========

Release 1.3 adds the three-frequency part ``das_demod_f3`` to release 1.2's
``das_demod`` (``doc/changes.rst``). This record gives each level's
verdicts and what was not run.

das_demod
---------

``das_demod`` keeps release 1.2's function. The decimator's record shift
became a parameter derived from F, which is 14 at F = 4 as before. ``make
synth`` at commit 80a1e02 gave a netlist equal to run ``r12b``'s but for
its source-location attributes (both digests, without those attributes,
677b43a4...adf0cc). ``make synth-check`` holds ``das_demod``'s synthesized
netlist to that digest in every ``make signoff``, and ``make
synth-check-fault`` shows it failing on a netlist with one cell changed::

   SYNTH CHECK FAIL: build/flow/synth_fault/1_2_yosys.v gives 7b64f603...c9b342, release 1.2's is 677b43a4...adf0cc
   synth-check-fault PASS: the check failed on a netlist with one cell changed

``das_demod``'s layout, views and patterns are therefore release 1.2's, and
it was not rebuilt at the head. Release 1.2's test views were signed off
from a clean checkout of 2673947 in run ``r12t`` (``runs/atpg.rst``):
``SIGNOFF PASS das_demod: 30 passed`` with the lock compared, every own
check and every pattern simulation passing.

das_demod_f3
------------

Run ``f3e`` is the database of run ``f3r`` (a fresh clone of 5d45094,
``make views LEVEL=das_demod_f3``, six threads) taken on from the routed ECO
at commit 2f1296f in the same clone, which then held commit d16ce2f. The
commits after 5d45094 change no flow input ahead of the ECO: the pinout
and spare list, documents, CI, the ECO's clock pin step and the pattern
scripts. The steps of ``make signoff-level`` were run one by one on that
build, so that the sign-off command ran alone among the sign-off runs
(``runs/atpg.rst`` tells of an earlier run that the out-of-memory killer
stopped): ``signoff run signoff/das_demod_f3.toml --record -D
variant=base`` from 20:27 to 21:32, ``make netlist-sims``, the floorplan
check, ``make final-checks`` with the sign-off parasitics, and ``make
patterns-check`` (the ATPG, grade and pattern simulations below)::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 41 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  electrical   28 of 28 items passed, 205 s
   PASS  crossings    10 of 10 items passed, 208 s
   PASS  slack        63 of 63 items passed, 210 s
   PASS  grid         11 of 11 items passed, 220 s
   PASS  corners      15 of 15 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  macros       11 of 11 items passed, 276 s
   PASS  clocks       18 of 18 items passed, 338 s
   PASS  constrained  26 of 26 items passed, 341 s
   PASS  sdc          34 of 34 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  routing      4 of 4 items passed, 815 s
   PASS  ir           2 of 2 items passed, 906 s
   PASS  rtl          7 of 7 items passed, 1449 s
   PASS  lvs          24 of 24 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 3850 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS das_demod_f3: 30 passed; not applicable: frozen, levels, faults, record

The release run, ``signoff run signoff/das_demod_f3.toml --release -D
variant=base --out build/signoff/release`` on the same build at commit
99003c2, which holds the 16 figures that ``f3e`` recorded in
``runs/signoff.csv``, from 21:40 to 22:05::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          24 of 24 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 1489 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS das_demod_f3: 31 passed; not applicable: frozen, levels, faults

Its DRC left out the kit's extra rules, as its note says; the DRC of
``f3e``'s own sign-off carried no such note.

The own checks on the same build::

   SCAN SHIFT PASS
   BIST NETLIST PASS: kit models pass, faulty model fails with the expected BIST_FAIL bits
   RESET XCHECK PASS: no control output X or Z after reset
   FLOORPLAN CHECK PASSED
   CLOCK INSERTION PASS
   DECAP AND SPARE PASS
   TM2 SPACING PASS

The BIST check read ``STATUS`` 0x4 and ``BIST_FAIL`` 0 with the kit's
models and ``STATUS`` 0xC and ``BIST_FAIL`` 0xC0 with the faulty one, 10,244
busy cycles each (review row D1). On run ``f3a``'s netlist it was seen
failing with 0x300 expected (``make check-faults LEVEL=das_demod_f3``,
which passed with every check failing on its bad input).

The figures of the targets are the README's table for ``das_demod_f3``.
The size is the one target not met: 61,569 logic cells against the plan's
25,900 (the sign-off size check, at 1.5 times its limit of 52,000, passes).

Production test of das_demod_f3
-------------------------------

``make atpg LEVEL=das_demod_f3`` on the final netlist (run ``a7``, 245 s on
eight threads) made 1,229 patterns after a chain test of 1,521 shift
cycles, with a test coverage of 97.96% of the 459,158 uncollapsed faults
(test specification, Three-frequency part). The grade found no expected
value differing. ``PATTERNS PARALLEL PASS``: 1,229 patterns, 2,459 cycles,
7,159,629 flop and 14,724 output compares, 0 mismatches, 0 load errors,
239 s. ``PATTERNS SERIAL SLOW PASS`` and ``PATTERNS SERIAL FAST PASS``: the chain
test and 16 patterns, 26,987 cycles and 99,356 output compares each, 0
mismatches; SDF cells 69,689 matched and 8 unmatched (the SRAM macros,
excepted), interconnects 161,753 matched and 0 unmatched; 6,826 s (slow,
245 ms a cycle) and 6,527 s (fast, 234 ms a cycle). The fault sample ``s2`` passed (``runs/atpg.rst``). Tester time is
73.87 ms a die.

Chains of unequal length (1,497 and 1,496 flops) needed a change in the
serial run, which had refused them: it now shifts for the longest chain,
gives a shorter chain 0 in its first cycles and ends its unload after its
own length. The first parallel run of ``das_demod_f3`` failed to compile
because the pattern bench did not find ``tests/chip.vh``; both were fixed
in d16ce2f before the runs above.

Not run or not checked
----------------------

* No uninterrupted clean-checkout ``make signoff`` of either level. For
  ``das_demod_f3`` the steps ran separately on one clone's build, as above;
  ``das_demod`` was not rebuilt at the head, only its synthesis compared.
* The fault sample ``s2`` ran the AU and ND faults on the first 300 of
  1,229 patterns, to fit beside the sign-off runs.
* The engine's PT and AU split (review row T7) is not fixed.
* The bench's BIST run sees only ``BIST_FAIL`` 0 on RTL; the F = 3 bit
  positions are checked only by the netlist BIST check.
* The sign-off command's surviving mutants at F = 3 (``pulse_copy_prev``,
  ``write_event`` in the read-back copies, the ``rec_pos`` increment's
  constant) got no new test; the verification plan explains why no test at
  the pins can see them.
