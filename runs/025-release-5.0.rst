Release 5.0
===========

Release 5.0 gates each of the fourteen SRAM macro clock pins by the access that needs it, in release
4.0's slot, outline and pin places. Its function at the ports is release 4.0's and ``ID`` reads
0x4D43_0549. In the kit's models a macro clock pin costs the same 2.69 pJ on every cycle, enabled or not,
so the macros took 57.49 of release 4.0's 68.79 mW. Release 5.0 takes 51.34 mW in the same workload run.
This record gives the measurement and the prediction, the gates and the clock tree, each fix with its
cause and effect, the margin budget and release 5.0 against release 4.0.

Source
------

``signoff/marlow_mcc_compact.toml`` keeps the locked limits of the compact slot. Its frozen check now
starts from release 4.0's routed DEF, which ``make release40-def`` rebuilds from becf9a8 byte for byte
(MD5 dade2925), and keeps ``pins`` and ``outline``. The grid comparison is part of ``make signoff`` again,
against release 4.0's routed DEF (122,980 lines of special wiring, none missing or added, supply pins
equal), with its bad copy. ``REVISION`` is 5 and every bench run carries ``+revision=5`` (1a2caed). The
locked testbench is unchanged. The new checks are own runs in files of their own.

Measurement and prediction
--------------------------

``make macro-duty`` runs the locked ``workload`` test on release 4.0's RTL (becf9a8) with a monitor bound
into the SRAM wrappers, first to read the window (13,459.1 to 32,662.0 ns, 17,268 core and 12,002 trace
rising edges) and then to count each pin's enabled edges in it. The same run on release 5.0's RTL gives
the same counts. ``make macro-prediction`` splits release 4.0's macro power, from a power run of the
sign-off in release 4.0's own tree (68.79 mW, as recorded in record 024), into the locked per-instance
power, leakage, clock-pin energy and signal-pin energy, and predicts each pin at its duty from the kit's
Liberty. The specification's Macro clock gates has the tables. In short:

=========================================  ========  =========  ===========
Pins (clock)                               Duty      4.0 (mW)   Predicted
=========================================  ========  =========  ===========
Order table writes, way 0 (core)           0.273     2.419      0.659
Order table writes, ways 1 to 3 (core)     0         3 x 2.419  0
Order table reads, each way (core)         0.633     2.419      1.531
Store table (core)                         0.632     2.419      1.529
FIFO writes, each half (trace)             1.000     1.681      1.681
FIFO reads, each half (core)               0.695     2.419      1.681
Violation log (core)                       0         2.419      0
Macros in all, with 24.0 locked and 1.03   .         57.489     40.135
leakage
=========================================  ========  =========  ===========

The gates' own power was predicted at 0.108 mW, and the power goal is 11.301 mW outside the macros plus
40.135 plus 0.108 plus 0.5 for the spread between layouts, 52.044 mW, so at most 52.1 mW.

The prediction uses only release 4.0's figures and the Liberty. It was written beside the first 5.0
layout, not before it: the duty script and the prediction ran while that layout was routed and signed
off in a trial run (51.407 mW), and the goal takes the prediction, not the trial's figure.

A compiled SRAM gates its own word lines and sense amplifiers with its enable, so of the 17.35 mW it
would give back only the clock pin's capacitance and the clock tree's branch to it on each idle edge,
about 13 uW per idle pin at 900 MHz or 0.1 mW in this workload. The rest shows only in the kit's models,
whose clock-pin energy does not depend on the enable.

Gates and clock tree
--------------------

Each macro clock pin has its own ``ICGx8DC`` (LVT) in the new ``macro_clock_gate`` wrapper, inside its
SRAM wrapper, with ``scan_en`` as its test enable (1a2caed). From the SS Liberty at 40 ps and 30 fF it
gives 48 ps of transition, where ``ICGx5`` gives 77 ps and ``ICGx1`` 348 ps. The placement moves each gate
just outside its macro's halo across from the clock pin before legalization (``flow/macro_gates.tcl``).
The tree builder runs through the gates, puts one buffer of its own after each, and balances the macro
pins with the registers. ``flow/macro_clocks.tcl`` reads every gate and macro at the tree stage, after
the repair on the global routes and on the routed block:

==============================  =================  =================  ================
Figure, over the 14 pins        Tree stage         Global routes      Routed
==============================  =================  =================  ================
Slew at the macro pin           22.5 to 38.5 ps    22.7 to 28.8 ps    22.0 to 30.9 ps
Late arrival, SS (core)         266 to 275 ps      265 to 273 ps      261 to 266 ps
Gate enable setup, SS           +420.9 ps          +440.4 ps          +463.5 ps
Paths out of the macros, SS     +367.3 ps          +310.4 ps          +313.0 ps
Hold into the macros, FF        +19.7 ps           +18.4 ps           +15.5 ps
==============================  =================  =================  ================

The figures are of the released layout. On the routed block the worst gate enable is the log's (``log_read ||
log_write``) and the tightest path out of a macro an order-table read. The FIFO read gates' enable ``pop``, the only
one with logic after its registers, keeps over 460 ps, and the paths out of the FIFO macros over 700 ps,
so no enable had to be computed a cycle early. The RTL was frozen at the feasibility gate: setup at SS on
the global routes before their repair was +86.1 ps on the first layout with the gates in (release 4.0:
+57.2 ps), and +93.1 ps on the released one.

The clock report now counts every macro pin (12 on ``clk_core``, 2 on ``clk_trace``). Before, the timer
listed only the macro pins that launch a path, so the register files' write clocks were missing. On the
routed block ``clk_core`` has 273.7 ps of insertion at SS and 28.5 ps of skew by the clock report, and no
clock pin slews more than 37.8 ps.

Checks added
------------

* ``make check-macro-access`` runs every bench run with the monitor and fails on an access added or lost
  at any macro pin: none in 12 runs. Its bad input is release 4.0, which clocks every macro on every edge
  and fails with added accesses on all fourteen pins.
* The clock report traces each macro gate's enable and test enable through buffers and inverters and
  fails unless they are its port's own enable and ``scan_en`` (R74). Its bad copy
  (``tests/faults/macro_gate_open.tcl``) puts the FIFO's low-half write gate's enable on a spare high tie
  cell and fails as it must. The power goal would not catch that gate, since its pin is enabled on almost
  every trace cycle.
* ``make macro-duty-fault`` and the window figures: a log without one pin's line, or without
  ``workload_end_ns``, fails the duty table.

Fixes
-----

* SLVT recovery floor (ec07655). Down to the 85 ps repair margin, the recovery set the block's worst
  slack. Each SLVT cell now goes back to LVT only where every path through it keeps 110 ps, the margin
  plus the 24.6 ps that the recovery cost on floorplan 1 of record 024. On the first 5.0 layout (flow's
  own routed timing, leakage at TT):

  ============================  ==========  =============  ============
  Recovery                      SLVT cells  Setup SS       Leakage
  ============================  ==========  =============  ============
  None                          2,630       +137.8 ps      1.0624 mW
  Down to 110 ps                355         +132.0 ps      1.0488 mW
  Down to the 85 ps margin      191         +108.0 ps      1.0475 mW
  ============================  ==========  =============  ============

  The floor gives back 24.0 ps of routed setup for 0.0013 mW, and sign-off read +149.7 ps against the
  trial's +123.8 ps on the layout recovered to the margin. On the released layout, without ``FAx1``, the
  worst path before the recovery was already under the floor, so the recovery ended at +107.0 ps and
  left 558 SLVT cells.
* Spare trial (ab544e0). On the new layout the tied-input bad copy of the spare report hit the trial's
  first inverter, and an inverter with its only input on its tie net is a legal constant, so the copy was
  not caught. The trial now restores its load through a two-input NAND2, and the bad copy picks a used
  gate with two taken inputs. All four bad copies are caught.
* Clock report: the macro write clocks among the sinks, as above.
* FAx1 kept out of synthesis and repair (5406b1f). The first full ``make signoff`` passed sign-off but
  failed the hand-off's Liberty read-back: the slow view read ``trace_valid``'s setup 10.8 ps better than
  flat timing (426.7 against 415.9 ps), and the typical view 3.7 ps, against a tolerance of 2 ps. The
  port's worst path runs through the FIFO's fill count to ``not_full``, and on it one ``FAx1``, whose
  ``SN`` output the kit's Liberty also times from its own ``CON`` output. The flat timer drops those arcs
  (STA-1212, "timing group from output port"), the router's timer takes them, and the view's writer
  leaves them out of the path it writes, so the three disagree. Release 5.0's synthesis had put seven
  ``FAx1`` in the netlist, one on this path, where release 4.0's had none on a port path. Without
  ``FAx1`` every view reads within the tolerance at every corner, and sign-off's setup at SS is
  +143.4 ps against +149.7 ps with it (runs 025-no-fax1). A view generated by OpenROAD's own
  timing-model writer instead read up to 64 ps off flat timing, because it leaves out the block's
  derate, so it was not used.

Margin budget
-------------

``make margin-budget`` on release 5.0 against its sign-off:

::

  setup: 25292 endpoints in both (0 only in sign-off), worst flow +125.5 ps, worst sign-off +143.4 ps
    all: 25292 endpoints, sign-off minus flow: lowest -4156.3, 1% +0.1, median +2.8, highest +37.6 ps
    flow slack under 200 ps: 6118 endpoints, sign-off minus flow: lowest +1.4, 1% +14.2, median +20.2
  hold: 24955 endpoints in both (0 only in sign-off), worst flow +10.6 ps, worst sign-off +10.0 ps
    all: 24955 endpoints, sign-off minus flow: lowest -10.2, 1% -4.6, median -0.7, highest +11.8 ps
    flow slack under 30 ps: 12012 endpoints, sign-off minus flow: lowest -4.2, 1% -1.8, median -0.5

Sign-off again read every near-critical setup endpoint better than the flow, so the setup margins stay 85
and 81 ps. The lowest 1% of hold endpoints reads 4.6 ps worse in sign-off than in the flow, 0.2 ps more
than the 4.4 ps of the specification's Repair margins, so the hold margin of 12 ps is 0.2 ps short of the
budget on this layout. Sign-off's worst hold is +10.0 ps against the +5 ps target, and the margins were
left as they are for this release; the next layout should repair hold to 13 ps (open item).

Release 5.0 against release 4.0
-------------------------------

=============================  ================  ================
Figure (sign-off)              Release 4.0       Release 5.0
=============================  ================  ================
Die                            22,084 um2        22,084 um2
Placed cells (w/o spares)      49,453 (48,915)   49,485 (48,947)
Cell area                      7,884 um2         7,890 um2
Wire                           383,968 um        368,543 um
Power (workload)               68.79 mW          51.34 mW
Clock network                  3.97 mW           3.91 mW
Registers                      5.53 mW           5.53 mW
Combinational logic            1.80 mW           1.78 mW
Macros                         57.49 mW          40.13 mW
Setup, func, SS                +124.3 ps         +143.4 ps
Hold, FF, both modes           +9.4 ps           +10.0 ps
Setup, shift, SS               +431.7 ps         +440.6 ps
IR drop                        2.31%             1.73%
Core clock skew                22.9 ps           27.5 ps
Insertion, SS and FF           275.9, 168.4 ps   273.7, 165.9 ps
SLVT, routed                   0.6%              1.1%
Clock trunks on M6 and M7      97.2%             97.0%
Spares, farthest cell          538 in 50, 15.8   538 in 50, 17.4
Mutants                        28/30, 18/20      28/30, 18/20
=============================  ================  ================

Measured against predicted per macro instance, in mW (sign-off's instance power plus the locked part):

===================  ==========  ==========
Macro                Predicted   Measured
===================  ==========  ==========
Order table way 0    5.333       5.332
Order table ways     3 x 4.667   3 x 4.667
1 to 3
Store table          6.671       6.671
FIFO low half        6.501       6.501
FIFO high half       6.499       6.499
Violation log        1.129       1.129
Total                40.135      40.133
===================  ==========  ==========

The fourteen gates take 0.040 mW against the predicted 0.108 mW, because the tree builder's buffer
after each gate drives the 30 fF that the prediction put on the gate, and that buffer's power falls in the
clock network. The clock network is 0.06 mW below release 4.0's although it gained 14 gates and their
buffers, since release 4.0's twelve leaf buffers that drove the macro pins switched on every edge. Power
outside the macros is 11.21 mW against 11.30 mW. The measured total is 0.20 mW under the prediction's
51.54 mW and 0.76 mW under the goal. The wire is 15,400 um below release 4.0's on the same floorplan
(the first 5.0 layout, with ``FAx1``, had 391,085 um), so part of the spread between layouts is this
netlist's placement.

The IR drop falls because the macros' Liberty power, which sign-off adds to the locked powers over the
macros, falls by 17.4 mW. The worst setup paths at SS are the counters (+143.4 ps), FIFO to decode
(+147.0 ps), the graph loop (+147.8 ps) and ``viol_ready`` into the log's gates (+150.8 ps). The
order-table loop, with the gates in its macros' clock paths, is at +175.8 ps. Sign-off's mutant draw keeps release 4.0's counts, with survivors 11, 24, 90 and
106. Survivor 24 is release 4.0's survivor 23 (the slot-44 gate of the edge builder) under a new number,
and no mutant of this draw hits a macro gate's enable. The power goal is met with 0.76 mW to
spare, so no target moved and ``signoff/pending`` lists no target.

Own scripts on release 5.0 in the working checkout's ``make signoff`` (``sign-off and own scripts:
passed``): the floorplan and scan targets on the placed and the routed DEF, scan shift through all eight
chains, the four-state reset runs, every bench run in four states, the start, minimum-length and
power-order runs, the resume case, the rules report and its bad copy, the clock report and its bad copy,
the spare report and its four bad copies, the ECO stage's fault check, the read-back of every hand-off
view with its five bad copies, the grid comparison against release 4.0 and its bad copy, and the macro
access check. Outside it: ``make check-mutants`` (all four proofs as expected, the refused mutation's first
difference on ``cfg_restart``), the slot-gate proof by hand (no answer after 1,355 s, not a pass), ``make
check-sequence-wrap`` (passed, survivor 90 caught, 86 minutes) and ``make model`` (four runs, no error).
Not run: test patterns, since no pattern generator is installed.

Release run
-----------

A fresh clone of c15c950 beside the project folder ran ``make release`` with only PATH set and an empty
HOME (05:50 to 06:43, exit 0): release 4.0's routed DEF rebuilt from becf9a8 byte for byte, release 5.0's
routed DEF MD5 8bda63c1 as in the working checkout, ``SIGNOFF PASS marlow_mcc_compact: 31 passed`` under
the release bars with the lock and the record compared, and ``sign-off and own scripts: passed``. A
second fresh clone of c15c950 passed ``.ci/run`` with only PATH set (ci: 8 passed, 0 failed, 715 s).
