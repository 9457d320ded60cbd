Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 386e4f1, after
the landing check had built synthesis and placement there. The routed DEF came out byte for byte equal
to the one of run 006 in the working tree (MD5 7d88b055...), so the rebuild needs nothing that is not
committed. The sign-off command gave::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures equal those of record 007, because the layout is the same. ``runs/signoff.csv`` is that
run's record.

Of the project's own scripts that ``make signoff`` runs next, the floorplan check (16 of 16), the
four-state reset simulation on the RTL and the synthesized netlist, the rules report and its fault,
and the clock report passed. The scan shift simulation failed on the routed netlist::

   chain 0: 0 scan loads after 1701 flops, on net _36147_

The chain tracer followed buffers and assigns into a scan output, but since run 005 an output buffer
drives ``scan_out`` itself, with no assign between. The tracer now takes a scan output net as the end of
its chain, and the shift simulation passes on both the placed and the routed netlist (8 chains, 2,213
shift cycles). The chains themselves had not changed.

=========================  ===========  ===========
Own script                 Before       After
=========================  ===========  ===========
Scan shift, routed         FAIL         PASS
Scan shift, placed         PASS         PASS
=========================  ===========  ===========

Not run in this record: the testbench in the four-state simulator (its make target in
``tools/sim.mk``), where ``resets_together`` fails as listed in ``signoff/pending``.
