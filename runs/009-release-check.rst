Landing check and sign-off at commit ebc4bda
============================================

A fresh clone of commit ebc4bda, with an empty home folder, ran ``.ci/run`` and then ``make signoff
SIGNOFF_JOBS=10``. Both exited 0.

The landing check took about 8 minutes and ended ``ci: 6 passed, 0 failed`` (sign-off lock, design,
bench, coverage and mutants; the flow through placement; the equivalence proof of the placed netlist;
the early constraint check; the floorplan check and its three bad copies, each caught).

The sign-off run rebuilt the same layout and compared its figures with ``runs/signoff.csv``::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlow_mcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own scripts then passed on the routed block: the floorplan check (0 failed), the scan
shift through all eight chains (2,213 shift cycles), the four-state reset run on the RTL and the
synthesized netlist, the rules report (and its bad copy failed, as it must) and the clock report.

Not run here: ``make model`` and the testbench in the four-state simulator, whose ``resets_together``
run stays a listed miss.
