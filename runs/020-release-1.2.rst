Release 1.2 at commit a64a6de
=============================

Release 1.2 is ECO 1 (halt on the first violation, record 018) on the layout of release 1.1, with the
edit fixed as below. The candidate of record 019 passed its release run; this record found the cause
that record 019 left open, fixed it in ``flow/eco1_edit.tcl`` (afc6fa8), signed the changed ECO block
off again and ran the release from a clean checkout.

The edit's layer resistances
----------------------------

The probes of record 019 showed that a session which loads the libraries and the constraints before it
reads the edit's database and sources the layer resistances and capacitances, as the final stage does,
writes a database that routes clean, and that one without the libraries does not. The values stored in
the technology show why (read back in the router: ohms per square and pF per um2 for the metal, ohms
per cut for the via):

====================  ==============  ==================  ==================
Layer                 Routing stage   Edit, before fix    Edit, after fix
====================  ==============  ==================  ==================
M2 resistance         0.8322          8.322e-10           0.8322
M2 capacitance        0.01025         1.025e+07           0.01025
V2 resistance         17.2            0.0172              17.2
====================  ==============  ==================  ==================

The edit sourced the platform's layer values before any library had set the units, so they were taken
as ohms and farads and stored a thousand (vias) to a trillion (capacitance) times off. With these
values in its database the router tore up far more wiring than the edit touched:
of the released block's nets, 780 changed their wires for the 59 that the edit destroyed, and the
sign-off counted 798 nets routed again. The extraction and the sign-off use their own rules, so the
figures of records 018 and 019 are true figures of the layout as it was routed, and the ECO stage's
own repair (``flow/eco.tcl``) loads the libraries first. Since afc6fa8 the edit loads the libraries of both corners before it reads
the released database.

With the fix the edit places the same 23 cells at the same sites and routes the same 59 nets
(``build/eco1/flow/eco1_edit.rpt`` is unchanged apart from its run time, 5 s against 46 s), and the
router changes the wires of 41 released nets next to them. The ECO repair again found nothing to
change. Against the candidate:

======================================  ==================  ==================
Figure (sign-off of the ECO block)      Candidate (019)     Release 1.2
======================================  ==================  ==================
Routed DEF MD5                          46801338            4536df86
Nets routed again                       798                 64
Released nets whose wires changed       780                 41
Wire length                             391,426 um          390,993 um
Setup, func, SS / TT / FF               +115.8 / +278.3 /   +116.1 / +278.2 /
                                        +367.3 ps           +367.1 ps
Setup, shift, SS / TT / FF              +333.0 / +549.8 /   +358.1 / +565.9 /
                                        +675.3 ps           +686.4 ps
Hold, both modes, FF / TT / SS          +7.9 / +14.7 /      the same
                                        +29.8 ps
Cells added, moved, removed, resized    23, 0, 0, 0         23, 0, 0, 0
Power                                   68.90 mW            68.90 mW
======================================  ==================  ==================

The released block's wire length is 390,560 um, so the ECO now adds 433 um of wire where the candidate
added 866. The worst paths through the added cells (``make eco1-report``), in ps:

=================================================  ===========  ===============  ============
Path                                               Check        Candidate (018)  Release 1.2
=================================================  ===========  ===============  ============
ring_node_id[1] to ring_out_data[2], 1.0 ns bound  setup, SS    +315.0           +342.3
cfg_enable through the pop gate to the FIFO's      setup, SS    +423.5           +424.5
read clock gate (clk_core)
core_halted to snapshot_word[290] (clk_core)       hold, FF     +14.9            +11.1
cfg_word[3] to shadow[290] (clk_ring)              hold, FF     not listed       +21.0
=================================================  ===========  ===============  ============

Shift mode gives the same hold paths and +9046.8 ps of setup on clk_core. With the database in the
right units, damaged copies of the edit's own routed database route clean, so the ECO stage's fault
check is back on the database that the ECO stage starts from, on both blocks (afc6fa8).

Sign-off in the working checkout
--------------------------------

``signoff run signoff/marlow_mcc_eco1.toml -j 10 --record`` at afc6fa8, after ``make handoff``, wrote
the ECO block's rows of ``runs/signoff.csv`` (b90eb61)::

   PASS  lock         1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 64, with no bound
   SIGNOFF PASS marlow_mcc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check then passed on the ECO block: the floorplan check (0 failed), scan shift through the 8
chains (2451 cycles), the four-state reset of the RTL and the netlist, the rules report on the ECO DEF
and its bad copy, the clock report, 12 of 12 runs in four states, ``bench-starts`` 5 of 5,
``bench-minimum-resets`` 5 of 5, ``bench-power-order`` 4 legal of 4 and 4 late caught, the ECO fault
check on the edit's database (1501 cells changed on the downsized copy, the held copy failing),
``handoff-check`` 5 passed and ``handoff-check-faults`` 5 of 5. The integration figures and
doc/layout.png were regenerated from this block (684c84d, a64a6de). The released block did not change
(routed DEF MD5 2d182672), and its rows of ``runs/signoff.csv`` are those of record 016.

Release run
-----------

A fresh clone of commit a64a6de ran ``make release`` with an empty home folder and nothing in its
environment but ``PATH``. It exited 0 after 70 minutes (the flow at 6 threads, the two sign-off runs
side by side at 6 jobs each). The released block's routed DEF came out byte for byte that of releases
1.0 and 1.1 (MD5 2d1826720d3fde4ad96bfdb7f57fed9b), and the ECO block's that of the working checkout
above (4536df868a47725e71e10916acbcc4f4). Under the release bars::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
           note: nets_rerouted = 64, with no bound
   PASS  record       24 of 24 items passed
   SIGNOFF PASS marlow_mcc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to compare
there; it passed in the working checkout's run above. ``signoff/pending`` is empty. The record checks
compared both runs with ``runs/signoff.csv``.

Every project script then ran on each block and passed, with the same results as in record 019 except
the ECO fault check on the ECO block, now on the edit's database: the floorplan check (0 failed), scan
shift through the 8 chains (2451 cycles), the four-state reset of the RTL and the netlist, the rules
report and its bad copy, the clock report, the 12 testbench runs in four states, ``bench-starts`` 5 of
5, ``bench-minimum-resets`` 5 of 5, ``bench-power-order`` 4 legal of 4 and 4 late caught, the ECO
fault check (1504 cells changed on the released block's downsized copy and 1501 on the ECO block's,
the held copies failing), ``handoff-check`` 5 passed with the register map at 19 of 19 fields as of
release 1.1 and 21 of 21, and ``handoff-check-faults`` 5 of 5 on each block. Every error in the log is
a bad copy being caught.

Landing check
-------------

A second fresh clone of a64a6de ran ``.ci/run`` with nothing in its environment but ``PATH`` and an
empty home folder. It exited 0 after 13 minutes with ``ci: 7 passed, 0 failed``, the ECO
configuration's function checks on the patched copy among them.

Checks outside the release run
------------------------------

The mutant proofs on the patched copy (``make eco1-check-mutants``) and the sequence-wrap run on it
(record 019) read the RTL only, which the fix does not change, so they stand for release 1.2.
``make model`` reads no RTL and was not run again.

Not done
--------

- The one-cycle pause from halt 0 is reached only by chance timing, and a one-cycle halt from a
  restart or from halt 0 is never seen in STATUS at the bench's clocks (record 018).
- The rest of the open items are those of release 1.1, listed in the README.
