Release 1.0 at commit 804a318
=============================

A fresh clone of commit 804a318 ran ``make release`` (the whole sign-off with ``--release``, under which
nothing may be pending, and then every project script of ``make signoff``) with an empty home folder.
A second fresh clone ran ``.ci/run`` with nothing in its environment but ``PATH``. Both exited 0.

The release run rebuilt the layout from committed files, byte for byte that of records 013 and 014
(routed DEF MD5 2d182672), and compared its figures with ``runs/signoff.csv``::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlow_mcc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The not-applicable checks have nothing to judge here: no view is committed to be rebuilt, no layout is
frozen, the kit has no antenna rules and the block holds no hardened partition. ``signoff/pending`` is
empty.

The project's scripts then passed on the rebuilt block, and the whole run took 57 minutes at eight
threads::

   Floorplan check of build/flow/final.def: 0 failed
   SCAN PASS: 8 chains shifted 2451 cycles
   XPROP PASS: no unknown control output after reset          (RTL and synthesized netlist)
   Rules report: Result: pass; its copy with a wire on a reserved track fails, as it must
   Clock report: Result: pass (clk_core insertion 282.8 ps at SS, skew 21.1 ps)
   12 of 12 testbench runs pass in four states
   bench-starts 5 of 5, bench-minimum-resets 5 of 5, bench-power-order 4 legal of 4 and 4 late caught
   The ECO mended the downsized copy and failed on the held one, as it must
   handoff-check: 5 passed, 0 failed; handoff-check-faults: 5 of 5 bad copies caught

The landing check took 8 minutes and ended ``ci: 6 passed, 0 failed`` (sign-off lock, design, bench,
coverage and mutants; the flow through placement; the equivalence proof of the placed netlist; the
early constraint check; the floorplan check and its three bad copies, each caught).

Four more draws of the sign-off DRC on the same layout (``--only drc --seed 2`` to ``5``), 56 windows
each, passed as well, with markers only in the 14 rules that stock blocks also break. Which windows the
draws share was not worked out, so they are not counted as a coverage of the die.

Not run for the release: ``make model`` (run on this RTL: both models pass at windows of 4 and 3) and
``make check-mutants`` (run at commit c21e7dc, same RTL: the two proofs hold and the wrong mutation is
refused). The release keeps the open items of the README: three mutant survivors with a written
argument only, the power-up order rule between ``rst_ring_n`` and ``rst_core_n`` that the chip must
meet, DRC by samples of the kit's deck, typical-only SRAM models with no layout, and M8 straps over the
macros only.
