Release 1.2 candidate at commit 0e50fa7
=======================================

This candidate passed its release run, but it is not release 1.2: record 020 found why the ECO block's
damaged copies routed open (the edit stored its layer resistances and capacitances in the wrong
units), fixed the edit, and made release 1.2 from the fixed ECO block. The figures below are those of
this candidate.

Release 1.2 is ECO 1 (halt on the first violation, record 018) on the layout of release 1.1. Since
record 018 it gained the design review's directed cases in the ``ring`` and ``reset_crossing`` runs
(069fc37), a fix to the rules report's make rule (af989a6) and the ECO stage's fault check on the ECO
block (0e50fa7).

A first attempt at commit cff3dd8
---------------------------------

``make release`` in a fresh clone of cff3dd8 rebuilt both layouts byte for byte and then stopped in
the ECO block's hand-off::

   cp build/eco1/flow/rules.rpt build/handoff/marlow_mcc_rules.rpt
   cp: cannot stat 'build/eco1/flow/rules.rpt': No such file or directory

The rules report's DEF and report were exported make variables set with ``?=``. A make below one that
had set them for the released block inherited them, so ``make rules-report LAYOUT_DIR=build/eco1/flow``
judged ``build/flow/final.def`` again and wrote the released block's report. The same happened to the
ECO block's rules report in the sign-off run of record 018, whose hand-off copied a report of the ECO
DEF left by an earlier run in the working checkout (record 018 carries a correction). Commit af989a6
passes both to the script in its own command, from the block folder. The run was stopped.

ECO fault check on the ECO block
--------------------------------

Record 018 left the ECO stage's fault check on the released block only, because the damaged copies of
the ECO block came out of the router with 12 open nets, all at the pins of the six downsized buffers.
Probes in the router, one buffer (``rebuffer5820``, 55 loads) downsized at a time, with 4 threads:

===============================================  ===============================  ==========
Database damaged                                 Violations after the first pass  At the end
===============================================  ===============================  ==========
released block, routing stage (route.odb)        2                                0
released block, final database                   2                                0
ECO block, the edit's routed database            331                              2 open
ECO block, the same read and written again       331                              \-
ECO block, final database                        2                                0
===============================================  ===============================  ==========

The ECO block's final database holds the same layout as the edit's (their DEFs are identical but for
the header line, and the ECO repair stage changed nothing), yet only the edit's own database makes the
router rip up far beyond the damaged nets. Removing the filler first did not change it, and neither did
reading the edit's database with the constraints or the layer resistances loaded and writing it again.
The cause was not found here (record 020 found it). The check now damages the ECO block's final
database (``ECO_FAULT_DB``), and ``make signoff`` runs every own check on both blocks.

Release run
-----------

A fresh clone of commit 0e50fa7 ran ``make release`` with an empty home folder and nothing in its
environment but ``PATH``. It exited 0 after 75 minutes (the flow at 6 threads, the two sign-off runs
side by side at 6 jobs each). Both routed DEFs came out byte for byte those of record 018 (MD5
2d1826720d3fde4ad96bfdb7f57fed9b for release 1.1, 4680133835e4472ab5d950b0627e4107 for the ECO block).
From the two sign-off runs, under the release bars::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS marlow_mcc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to
compare there; the limits in ``signoff/`` are those of record 016, and ``signoff/pending`` is empty.
The record check compared both runs with ``runs/signoff.csv``. The figures of the two blocks:

======================================  ======================  ======================
Figure (sign-off)                       Release 1.1             ECO block
======================================  ======================  ======================
Setup, func, SS / TT / FF               +115.4 / +277.7 /       +115.8 / +278.3 /
                                        +367.3 ps               +367.3 ps
Setup, shift, SS                        +481.4 ps               +333.0 ps
Hold, func and shift, FF / TT / SS      +7.9 / +14.7 / +29.8    +7.9 / +14.7 / +29.8
Placed cells, registers                 49,999, 12,159          50,022, 12,168
Cells added, moved, removed, resized    \-                      23, 0, 0, 0
Nets routed again                       \-                      798
Core clock mean arrival (SS), skew      248.7 ps, 20.3 ps       248.7 ps, 20.2 ps
IR drop, power                          2.31%, 68.89 mW         2.31%, 68.90 mW
Router violations, DRC violations       0, 0                    0, 0
======================================  ======================  ======================

The project's scripts then ran on each block, all of them on both, and passed:

=============================================  =====================  =====================
Script                                         Release 1.1            ECO block
=============================================  =====================  =====================
Floorplan check                                0 failed               0 failed
Scan chains (flops)                            1939 1935 1932 1932    1939 1935 1932 1932
                                               1932 1932 167 390      1932 1936 167 393
Scan shift                                     8 chains, 2451 cycles  8 chains, 2451 cycles
Four-state reset, RTL and netlist              XPROP PASS             XPROP PASS
Rules report; its bad copy fails               pass; fails            pass; fails
Clock report (core insertion at SS)            pass (282.8 ps)        pass (282.8 ps)
Testbench runs in four states                  12 of 12               12 of 12
Two-state starts; at minimum reset lengths     5 of 5; 5 of 5         5 of 5; 5 of 5
Power-up order: legal pass; late caught        4 of 4; 4 of 4         4 of 4; 4 of 4
ECO fault: downsized mended; held fails        1504 cells changed     1502 cells changed
Hand-off read-back                             5 passed, 0 failed     5 passed, 0 failed
Register map                                   19 of 19 (as of 1.1)   21 of 21
Hand-off bad copies caught                     5 of 5                 5 of 5
=============================================  =====================  =====================

The ECO block's rules report read its own DEF this time: clock trunks 97.5% on M6 and M7, 32,798
padded cells with no neighbour missing, and nothing on the reserved M7 tracks.

Checks outside the release run, on the ECO's patched copy
---------------------------------------------------------

- ``make eco1-check-mutants`` (5a7fd3f) applied the four mutations of ``make check-mutants`` to the
  patched sources and gave the verdicts expected on the released RTL: 106 and 10 proven equivalent,
  the configuration-capture fault and 9 proven different.
- ``make check-sequence-wrap DESIGN_JSON=eco/design.json BENCH_DIR=build/eco1/bench
  WRAP_ROOT=build/eco1/src/`` (a9df341): the short run of 3,000 records passed, and the long run streamed 2^30 + 16 records through the
  patched RTL in 5,074 seconds::

     sequence wrap, RTL: PASS
     sequence wrap, mutant 90: caught, record for event 1073741824 is 0x50c1000000000000, expected 0x50c1400000000000

- ``make model`` was not run again: its two models cover the checking rules and the order-table
  pipeline, which the ECO does not change, and they read no RTL.

Landing check
-------------

A second fresh clone of 0e50fa7 ran ``.ci/run`` with nothing in its environment but ``PATH`` and an
empty home folder. It exited 0 after 14 minutes with ``ci: 7 passed, 0 failed``, the ECO
configuration's function checks (lock, design, bench, coverage, mutants on the patched copy) among
them.

Not done
--------

- Why the ECO edit's own routed database makes the router rip up far around a resized cell is not
  known here; the fault check works around it by damaging the final database. (Record 020 found the
  cause and fixed the edit.)
- The open items of record 018 on the testbench stand: the one-cycle pause from halt 0 is reached only
  by chance timing, and a one-cycle halt from a restart or from halt 0 is never seen in STATUS at the
  bench's clocks.
