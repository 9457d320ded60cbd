Release 1.1 at commit 19eaf12
=============================

Release 1.1 carries the checks of record 016 (the ring reset's lower bound in ``reset_crossing`` and
the long run of the sequence number) and the same RTL and layout as release 1.0.

A fresh clone of commit 19eaf12 ran ``make release`` with an empty home folder, and a second fresh
clone ran ``.ci/run`` with nothing in its environment but ``PATH``. Both exited 0. The release run
rebuilt the layout from committed files, byte for byte that of records 013 to 016 (routed DEF MD5
2d182672), and compared its figures with ``runs/signoff.csv``::

   PASS  mutants      2 of 2 items passed          (28 of 30, 18 of 20)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The clones lay outside the folder that holds the locked limits, so the lock check had nothing to
compare there (it passed in the sign-off run of record 016, on the working checkout). The limits in
``signoff/`` are those that record 016 compared, and ``signoff/pending`` is empty.

The project's scripts then passed on the rebuilt block, and the whole run took 37 minutes at eight
threads::

   Floorplan check of build/flow/final.def: 0 failed
   SCAN PASS: 8 chains shifted 2451 cycles
   XPROP PASS: no unknown control output after reset          (RTL and synthesized netlist)
   Rules report: Result: pass; its copy with a wire on a reserved track fails, as it must
   Clock report: Result: pass
   12 of 12 testbench runs pass in four states
   bench-starts 5 of 5, bench-minimum-resets 5 of 5, bench-power-order 4 legal of 4 and 4 late caught
   The ECO mended the downsized copy and failed on the held one, as it must
   handoff-check: 5 passed, 0 failed; handoff-check-faults: 5 of 5 bad copies caught

The landing check took 7 minutes and ended ``ci: 6 passed, 0 failed``.

Not run for the release: ``make model`` (both models pass on this RTL), ``make check-mutants`` (run
at commit c21e7dc, same RTL) and ``make check-sequence-wrap`` (run at commit fa5101f in record 016,
same RTL and harness).
