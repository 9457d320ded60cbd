Release 5.1
===========

Release 5.1 is release 5.0's RTL laid out anew at the specification's 48% starting utilization, in
release 3.0's slot, with ``scan_en`` timed in shift mode. This record gives the two misses of release
5.0, each shown failing before the fix, the layout, the two forms of the shift constraints, and release
5.1's sign-off against release 5.0's.

What was wrong
--------------

The requirements ask for an outline of about 2:3 at 48% starting utilization. Releases 4.0 and 5.0 sat at
56% in a smaller slot that no requirement gives, and the floorplan check took its utilization target from
the sign-off configuration that had been moved with it, so nothing could catch the miss. The check now
holds every layout to the specification's 48%. Run on release 5.0's routed database (``make
release50-def`` rebuilds it, MD5 8bda63c1), it fails::

   FAIL  utilization        55.98% from 6223.7 um2 of cells and 5774.6 um2 of macros over 21434.0 um2 (target 48 +/- 1, setting 56)
   FAIL  log                R0 at 103.916 65.088, pins face west (south-east corner, pins west)

The locked limits give every ``scan_*`` port a budget of 0 to 4.5 ns in shift mode. Both modes held
``scan_en`` at a constant by case analysis, so no setup or hold check reached its paths to the scan enable
of every flop and the test enable of every clock gate, and the hand-off constraints gave it no budget. On
release 5.0's routed block, OpenSTA with the released shift constraints finds no path from ``scan_en`` at
either corner (``report_checks -from [get_ports scan_en]``: "No paths found").

The outline
-----------

The flow goes back to release 3.0's floorplan settings: a core of 129.168 by 193.860 um, which is 47.92%
for release 5.0's 6,223.7 um2 of cells and 5,774.6 um2 of macros, the log in the south-east corner, the
reach matrix at a column pitch of 1.08 um, and every pin at release 3.0's place (``make pin-places`` from
release 3.0's routed DEF, without maps). Sign-off runs under ``signoff/marlow_mcc.toml``, which includes
the locked limits of the first outline (die at most 26,500 um2) and release 5.0's settings and goals, with
a frozen check of pins, pin order and outline against release 3.0's routed DEF. The grid comparison now
takes release 3.0's routed DEF: 150,320 lines of special wiring, none missing or added, supply pins
equal.

The layout routed at the first try, with no global-route overflow (tightest cell 90%), 373,967 um of wire
and +120.5 ps of setup at SS and +12.6 ps of hold at FF by the flow's own timing.

``scan_en`` in shift mode
-------------------------

The first form gave ``scan_en`` the budget on each of the three clocks with ``-add_delay`` and cut the
copies that reached the other two clocks' registers with false paths, since the 1 ns crossing bound would
have failed them by up to 5,289 ps. On release 5.0's block it gave 12,519 endpoints, worst setup
+3,511.8 ps at SS and hold +13.5 ps at FF. Sign-off's constrained check failed it, because a false path
overrides the crossing bound::

   FAIL  constrained  18 of 19 items passed
           fail crossings/shift: clk_core to clk_trace, clk_ring to clk_trace: no bound on the paths to
           spare_12_sdfhx1_0/SE, spare_12_sdfhx1_1/SE and 174 more; ... and 11936 more

The released form follows from the tester: it drives the three clocks in phase from one waveform, so
``scan_en`` takes its 0 to 4.5 ns budget on the core clock alone, and its paths into the trace and ring
registers are timed against their own clock's edge. The crossing bounds of shift mode now start at the
registers of each clock (``all_registers -clock ... -clock_pins``), which leaves those paths timed, and no
false path remains. On the routed block, OpenSTA finds 11,938 endpoints on the core clock (setup
+2,928 ps at SS, hold +24.7 ps at FF), 176 on the trace clock and 405 on the ring clock, and no
unconstrained endpoint. Sign-off's constrained, exceptions, sdc and slack checks passed it on the same
block. The layout rebuilt with these constraints is the same, byte for byte (DEF MD5 b32de271), because
the shift-mode hold repair found nothing to mend.

With ``scan_en`` held at 1, the timer stops at every kit clock gate, whose arcs carry a ``when``
condition on the test enable: 17,159 endpoints go unconstrained. With ``scan_en`` free they are timed, in
both modes, so the hand-off timing read-back now takes the kit's sequential views as they are, where it
took copies without those conditions.

Sign-off
--------

``make signoff`` with ``--record`` in a clone of f5a3fc9 gave ``SIGNOFF PASS marlow_mcc: 30 passed; not
applicable: antenna, rebuilt, levels, record``, with the lock compared and the frozen check against
release 3.0's routed DEF. Release 5.0's figures are record 025's, under the compact limits.

==================================  ==================  ==================
Figure                              Release 5.0         Release 5.1
==================================  ==================  ==================
Die                                 22,084 um2          25,743 um2
Starting utilization                55.98%              47.92%
Placed cells without spares         48,947              49,340
Wire                                368,543 um          374,349 um
Power, workload (estimate)          51.34 mW            51.48 mW
Setup, func, SS                     +143.4 ps           +139.8 ps
Hold, FF, both modes                +10.0 ps            +12.3 ps
Setup, shift, SS                    +440.6 ps           +390.8 ps
Timed endpoints                     50,814              63,333
Exceptions                          14                  13
Static IR drop (estimate)           1.73%               1.73%
Core clock skew                     27.5 ps             26.5 ps
Core insertion, SS                  273.7 ps            277.4 ps
SLVT, routed                        1.1%                0.5%
Clock trunks on M6 and M7           97.0%               97.5%
==================================  ==================  ==================

Shift mode now times the functional paths too, since ``scan_en`` is no longer a constant there, so it
has 12,519 more endpoints and a lower setup slack, set by functional paths at 10 ns. The one exception
fewer is the case analysis on ``scan_en`` in shift mode. Branch coverage is 97.5% (153 of 157): the four
branches left are the SRAM models' idle-enable branches, which no edge reaches since release 5.0 gates
each macro clock by its enable.

Every project script of ``make signoff`` passed on the same database: the floorplan check (47.92%,
1.501), the grid comparison against release 3.0, the rules report, the clock report (14 macro gates
right, macro clock pin slew at most 27.9 ps), the spare report (538 spares in 50 groups, 17.9 um), every
testbench run in four states, the reset runs, the hand-off read-back of every view and the macro access
check. The margin budget reads the lowest 1% of hold endpoints 4.3 ps worse in sign-off than in the flow,
within the 4.4 ps that the 12 ps hold margin allows.

``make power-traffic`` on the routed block gives 26.24 mW idle (IR 0.90%), 51.48 mW in the workload and
51.69 mW in stress (IR 1.72%), with a bound of 68.86 mW, and 49.32 mW at SS with 0.209 mW of cell
leakage (``doc/traffic_power.rst``).

Release run
-----------

A fresh clone of b9df8dd, the release commit, ran ``make release`` beside the project folder with only
PATH set and an empty HOME, and exited 0 in 60 minutes::

   SIGNOFF PASS marlow_mcc: 31 passed; not applicable: antenna, rebuilt, levels
   sign-off and own scripts: passed

Release 3.0's routed DEF was rebuilt from af490a5 byte for byte (MD5 ba8ad020), and release 5.1's routed
DEF came out as b32de271, as in the working checkout. A second fresh clone passed ``.ci/run`` with only
PATH set (ci: 9 passed, 0 failed, 841 s).

Review
------

The plan was reviewed before sign-off by one reviewer who got the requirements and the plan alone (R95
to R101 in the design review). The fixes are in the specification and the integration notes: the
minimum outside delay of every budget, the rule that the three clocks shift in phase and capture one
clock at a time, the revision in the Verification section, the clock tree's distance, and the window
limit of the south-east log.

Not run
-------

Test patterns were not generated, because no pattern generator is installed. The mutant proofs, the
sequence-wrap run and the models were not run again, since the RTL is release 5.0's (record 025).
