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

