First whole sign-off run
========================

This is the first run of every sign-off check on the routed block of run 006 (layout from commit
00406d6, configuration from commit 8b00025), started with ``signoff run signoff/marlow_mcc.toml -j 10``.
It took 15 minutes. 28 checks passed and two did not, both in the project group::

   ERROR faults       0 of 1 items passed, 41 s
           error wire_on_reserved_track: the command prints 'Reserved M7 tracks' without the fault too
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for marlow_mcc: run once with --record, and commit it
   SIGNOFF FAIL marlow_mcc (not signed off): 28 passed; failed: faults, record

The fault entry matched the rules report's heading, which every report prints. It now matches the
failing line alone (``of a reserved track, FAIL``) and gives the project's copy the routed DEF, which
is over the size that the copy takes by default. ``--only faults`` then passed (68 s). The record needs
a run with ``--record``, which the next whole run makes.

Lines from the passing checks::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed          (lines 100%, branches 100%)
   PASS  mutants      2 of 2 items passed          (90% of all, 90% of control)
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed          (10,720 of 33,325 points rest on random cycles)
   PASS  crossings    12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed          (56 of 280 windows; 42,741 markers in stock rules)
   PASS  ir           2 of 2 items passed

=============================  ================
Figure                         Run 007
=============================  ================
Setup slack, func, SS          +71.6 ps
Hold slack, shift, FF          +4.6 ps
Hold slack, func, FF           +9.2 ps
Core clock mean arrival, SS    244 ps
Clock skew                     21.5 ps
Placed cells                   46,634
Cell area                      7,586 um2
Utilization                    54.5%
Power (workload, TT)           67.8 mW (57.5 mW of it the macros' stated power)
Static IR drop                 2.31% (16.2 mV)
Router violations              0
=============================  ================

Five mutants survived, within the bars (26 of 30 and 14 of 20 must be caught): bit 30 of the sequence
counter stuck at 0, which needs 2^30 events; the log macro model's chip enable stuck high, which changes
its pins only while the log is idle; the slot-record gate of E left open while E is empty; the ring
side's request toggle held in its reset branch; and the configuration word captured on every core
cycle instead of at a transfer. The last three are open: each needs a better test or a shown reason
why no output can differ.

Not checked here: DRC beyond the 56 windows the deck drew, Gray coding and data stability of the
crossings (left to the testbench), and glitch power.
