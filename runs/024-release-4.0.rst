Release 4.0
===========

Release 4.0 moves the block into the chip's smaller slot: the same 2:3 shape at 56% starting utilization
instead of 48%, a die of 121.716 by 181.440 um (22,084 um2 against release 3.0's 25,743). Its function is
release 3.0's and ``ID`` reads 0x4D43_0449. The floorplan, pin places, matrix pitch and log place are new,
and the targets of release 3.0 hold. This record gives the baseline, the floorplans that were tried, the
fixes with their effects, the margin budget, the open items of release 3.0 that this job closed, and
release 4.0 against release 3.0.

Source
------

The lock gained ``signoff/marlow_mcc_compact.limits.toml``, which is ``marlow_mcc``'s limits with the die
at most 22,300 um2. ``signoff/marlow_mcc_compact.toml`` includes it and replaces ``marlow_mcc.toml``
(2ff2871). Its frozen check keeps only the pin order, against release 3.0's routed DEF, which ``make
release30-def`` rebuilds from af490a5 byte for byte (MD5 ba8ad020). The goal on placed cells without
spares now subtracts the spares that make counts in the routed DEF. Release 3.0's goal typed 538, while
its layout held 546 spare cells (51 groups and the four revision twins), so its 48,877 was 8 cells
generous. ``REVISION`` is 4 and every bench run carries ``+revision=4`` (89a348b). No other RTL changed.
The RTL was frozen at the feasibility gate below.

Baseline
--------

The baseline is release 3.0's RTL and flow with the outline at 56% and only the edits that the flow needs
there (b8611cc):

* the core, 119.556 by 179.280 um (2,214 sites by 664 rows);
* the pins, written onto the new edges from release 3.0's routed DEF, scaled along each edge in its
  order (``scripts/pin_places.py --die``, ``make pin-places``);
* the macros: release 3.0's three-high stacks would reach into the matrix, so each stack's lowest way moved
  into a third column, and the log moved up the east edge above the matrix, whose east end passes the
  log's old place. The matrix kept its origin and pitch.

It routed, and sign-off passed every check but the wire goal (412,373 um against 410,000) and the record,
which had no row yet.

============================  =================  =================
Figure (sign-off)             Release 3.0        Baseline
============================  =================  =================
Die                           25,743 um2         22,084 um2
Placed cells (w/o spares)     49,415 (48,869)    49,699 (49,161)
Wire                          389,316 um         412,373 um
Global-route wire             499,469 um         524,510 um
Global-route usage            15.98%             20.32%
Tightest global-route cell    104%               106%, 0.2% of the die over 100%
Power (workload)              68.97 mW           69.09 mW
Setup, func, SS               +152.4 ps          +155.1 ps
Hold, FF, both modes          +13.3 ps           +13.2 ps
IR drop                       2.31%              2.21%
Core clock skew               18.1 ps            25.9 ps
============================  =================  =================

Worst setup slack at SS by path family (``scripts/path_families.py`` on sign-off's timing table):

========================================  ==============  ==============
Family                                    Release 3.0     Baseline
========================================  ==============  ==============
``viol_ready`` into clock-gate enables    +152.4 ps       +155.1 ps
FIFO to decode                            +177.1 ps       +167.6 ps
Graph loop                                +182.4 ps       +167.8 ps
Order-table loop                          +189.1 ps       +181.0 ps
Ports                                     +198.7 ps       +210.9 ps
Counters                                  +236.8 ps       +225.4 ps
Other clock-gate enables                  +252.5 ps       +250.4 ps
========================================  ==============  ==============

Crossings are held to their 1.0 ns bound by sign-off and passed in every run. Standard-cell area over
tile area, in tiles of about 30 um, north at the top (macros not taken out; the west column is the store
table):

::

  Release 3.0 (32 um tiles)        Baseline                         Floorplan 3
    0.0  20.6  43.7  15.5            0.0  31.2  28.9  37.1            0.0  31.6  43.0  47.8
    0.0  11.4  45.3  50.1            0.0  32.0  31.0  40.1            0.0  29.3  43.8  43.6
    0.0  19.6  48.5  39.0            4.9  41.7  44.6  12.8            0.0  25.3  45.1  29.4
    7.3  45.8  58.9  30.7           16.5  64.2  65.4  42.7            6.5  35.8  51.3  22.4
   14.6  62.1  67.0  28.5           16.9  73.6  73.4  55.7           18.7  76.8  77.6  56.7
   11.6  54.8  56.1  28.1            8.3  55.0  54.2  58.5           13.1  70.9  72.8  41.3

The baseline's timing was no worse than release 3.0's, but its wire grew by 23,000 um in a die 14%
smaller. The matrix keeps its size, so the rest of the logic is packed tighter (the two bands over the
matrix at 64% and 73%), and the repair buffers on the long nets grew: on floorplan 1, nets driven by
slew and fanout buffers took 101,700 um against 95,500 in release 3.0, and setup-repair buffers 83,900
against 77,700.

Floorplans
----------

The specification's Compact outline states the vertical and horizontal budget that was set before the
trials. Each trial was judged at global route and then carried through routing in a few minutes.

1. Floorplan 1 (c6b8cf1): register files in three columns of two, the FIFO halves in the west one and the
   four order-table ways facing across one channel, the matrix at release 3.0's pitch, the trace pins
   spread over 28 um and the violation pins beside the log. Sign-off: 409,586 um of wire, 69.20 mW,
   +142.3 ps setup (``viol_ready`` into the second skid gate), +13.4 ps hold, IR 2.07%, tightest
   global-route cell 109%. Every check passed, but power was within 0.1 mW of its goal and wire
   within 0.1% of its goal. After the SLVT recovery below: 410,315 um, over the goal.
2. Floorplan 2: floorplan 1 with the pin fixes of the review (R61, R62), trace pins over the channel and
   violation pins above the log. 412,271 um of wire, tightest cell 103%, setup on the global routes before
   their repair +39.7 ps. The pins alone did not recover the wire.
3. Floorplan 3 (62f5312): the reach matrix at 0.81 um per column (three placement rows, odd rows one row
   up as before), 58.9 um tall instead of 78.3, under release 3.0's three-high stacks, which keep their
   places and facing pairs. The log sits on the east edge just above the matrix, the violation pins just
   above the log and the ring pins above them, the trace pins over the channel. A first try of the tighter
   matrix with floorplan 1's pins routed with 385,619 um and a tightest cell of 96%.

==========================================  ============  ============  ============  ============
Flow's own figures, with SLVT recovery      Floorplan 1   Floorplan 2   Tight matrix  Floorplan 3
==========================================  ============  ============  ============  ============
Routed wire                                 410,315 um    412,271 um    385,619 um    383,968 um
Tightest global-route cell                  109%          103%          96%           99%
Die above 100%                              0.3%          0.1%          0.0%          0.0%
Setup on global routes, before repair       +91.7 ps      +39.7 ps      +90.0 ps      +57.2 ps
Final setup, SS                             +110.0 ps     +107.5 ps     +104.1 ps     +107.4 ps
Final hold, FF                              +13.8 ps      +11.5 ps      +11.7 ps      +10.5 ps
Buffers added after routing                 592           0             0             0
==========================================  ============  ============  ============  ============

The tighter matrix is the cause of the recovery: its row terms run 58.9 um instead of 78.3, and the
stacks, decode and the order table stay as close together as in release 3.0. The matrix area now holds
76% of its area in cells (39% in its flops) against 63% in release 3.0, and global route found no
overflow over it. A smaller die did shorten the wire once the matrix was packed with the rest: 383,968 um
against release 3.0's 389,316.

Feasibility gate: floorplan 3 places and global-routes at 56% with no overflow, and its setup on the
global routes, after the tree stage's repair and before the routing stage's, is +57.2 ps, inside 5% of
the period. The place stage itself repairs only slew and capacitance, so its setup (-346.2 ps, release
3.0: -444.0) is not the gate's measure. The RTL was frozen there, with no change but the revision.

Fixes
-----

* Floorplan 3, above: 26,347 um of wire against floorplan 1, and power 68.79 mW against 69.20.
* Pin places (``scripts/pin_places.py``): each place goes onto its layer's tracks, at least two tracks
  apart, pushed forward in order where two meet; the script fails if a pin falls off its edge or an
  edge's order changes. Sign-off's frozen pin order against release 3.0's routed DEF passes on every
  trial.
* SLVT recovery (``flow/vt_recover.tcl``, 74abb36). Cause and measurement are in the next section. On
  floorplan 1 it moved 2,535 of 2,712 SLVT cells to LVT and cost 24.6 ps of the flow's final setup
  (+134.6 to +110.0 ps). On floorplan 3 it moved 2,298 of 2,599, and the routed block has 301 SLVT cells
  (0.6%).
* The floorplan check takes its utilization target from the sign-off configuration in use
  (``starting_utilization_pct``), wants the log on the east edge above the matrix, and runs on the routed
  DEF as well as the placed one (``check-floorplan-final``). Its three bad copies are still caught.
* The layout picture draws the matrix outline around the array's bits.

Margin budget
-------------

``make margin-budget`` on floorplan 3 against its compact sign-off:

::

  setup: 25277 endpoints in both (0 only in sign-off), worst flow +107.4 ps, worst sign-off +124.3 ps
    all: 25277 endpoints, sign-off minus flow: lowest -4136.9, 1% +0.1, median +3.0, highest +35.1 ps
    flow slack under 200 ps: 6332 endpoints, sign-off minus flow: lowest +6.7, 1% +11.5, median +24.7
  hold: 24939 endpoints in both (0 only in sign-off), worst flow +10.5 ps, worst sign-off +9.4 ps
    all: 24939 endpoints, sign-off minus flow: lowest -8.2, 1% -4.4, median -0.7, highest +11.2 ps
    flow slack under 30 ps: 11311 endpoints, sign-off minus flow: lowest -4.9, 1% -1.7, median -0.5

The lowest setup differences are again the ``clk_ring`` registers that the strap ``ring_node_id``
reaches, which only sign-off times. Routing took 1.5 ps of hold after the last repair (2.6 ps on release
2.0). With release 4.0 added, the largest gaps are 0.5 ps of setup and 4.4 ps of hold in the lowest 1%,
so the margins stay 85 and 12 ps for repair and 81 and 10 ps after routing (flow/config.mk and the
specification, Repair margins). The allowance of 5 ps of setup for spread between runs now rests on three
layouts (2.0, 3.0's first and 4.0), in each of which sign-off read every near-critical setup endpoint
better than the flow.

Open items of release 3.0
-------------------------

SLVT share. Release 2.0's 1.6% was measured on its final DEF and release 3.0's 13.4% on its placed DEF, so
most of the rise was the place where it was measured. Counted at each stage (cells, share):

==========================  =================  =================
Stage                       Release 2.0        Release 3.0
==========================  =================  =================
Synthesis                   4,553 (11.0%)      5,799 (14.1%)
Placed                      3,102 (6.6%)       5,957 (13.4%)
After the tree's repair     2,218 (4.3%)       4,329 (8.9%)
Routed and final            827 (1.6%)         2,262 (4.6%)
==========================  =================  =================

Synthesis gives SLVT mainly to the matrix's update logic (5,162 cells in 3.0, 4,295 of them OAI22). In
release 2.0 the timing-driven second placement resized most of them. Release 3.0's second placement is no
longer timing-driven, so they reached the placed DEF, and the repair after the tree (which started at
-471 ps, because the placement was not timing-driven) made 31,186 threshold changes. Of release 3.0's
final 2,262 SLVT cells, 1,329 came from the repair after the tree, 844 were matrix logic and 306
setup-repair buffers. They leaked 0.025 mW (0.036% of the block's power; 96% of the leakage is the
macros'). Taking them one by one to LVT, most slack first, only 54 were needed to keep 85 ps of setup.
Synthesis's reason for about 1,200 more matrix SLVT cells in 3.0 than in 2.0 was not found. The SLVT
recovery now takes the others back to LVT.

Liberty read-back. Release 3.0's slow view read ``ring_in_data[8]``'s hold 2.27 ps better than flat
timing. Two causes:

* 0.80 ps came from the read-back, which dropped the hand-off SDC's global derate, so the ports' driving
  cells were not derated while flat timing derated them (``clk_ring``'s driver 10.10 against 10.86 ps).
  Fixed (c3d3b77): the read-back applies the derate and holds the view's own cell at 1.0, since its arcs
  already carry the derate.
* 1.47 ps is a difference between the two timers. The path runs through an AOI221xp5 whose A1 is held
  high by a revision tie. Both timers take the delay of the one arc that can occur, but flat timing takes
  the early output slew from every arc, the impossible ones included (25.7 ps against 33.9), so the next
  NAND2xp5 is 1.7 ps faster flat. Flat timing is the pessimistic side here. Flat clock reconvergence
  credit is zero on this path, so it plays no part.

With the fix, release 3.0's views pass at a port tolerance of 2 ps again (de0c6ec), and the five bad
copies are still caught. View minus flat, in ps over the 294 ports (positive means the view is more
optimistic), before and after the fix:

=======  ======  ==========================  ==========================  =====================
Corner   Check   Before min / median / max   After min / median / max    Most optimistic after
=======  ======  ==========================  ==========================  =====================
slow     setup   -24.4 / 0.58 / 0.73         -25.1 / 0.01 / 0.14         ring_in_data[31]
slow     hold    -26.3 / 0.44 / 2.27         -26.8 / -0.14 / 1.71        ring_in_data[8]
typical  setup   -18.1 / 0.42 / 0.58         -18.5 / 0.05 / 0.18         ring_in_data[10]
typical  hold    -18.8 / 0.26 / 1.48         -19.1 / -0.14 / 1.09        ring_in_data[8]
fast     setup   -14.2 / 0.35 / 0.53         -14.5 / 0.08 / 0.20         viol_ready
fast     hold    -14.5 / 0.15 / 0.97         -14.7 / -0.19 / 0.69        ring_in_data[8]
=======  ======  ==========================  ==========================  =====================

The negative end is the 115 output ports, which read worse than flat by up to their reference register's
clock spread (26.8 ps against an allowance of 48.1 ps), as before. The residual term depends on which
revision bits a tie holds high, so it can come back near 2 ps on another port in a later release.

Mutant proofs and the long sequence run, both on
release 4.0's RTL (89a348b) in a worktree of their own:

* ``make check-mutants`` (39 s at 4 threads): the configuration-capture survivor (106) and the log
  write-enable survivor (10) are proved equal, the request-reset mutant (9) differs on ``cfg_restart``,
  and the wrong capture mutation is refused, as on releases 1.1 to 2.0. The refused mutation's first
  difference is now reported on ``cfg_restart``, where the proof log of c21e7dc in
  ``tools/eqcheck/mutant_proofs.txt`` says ``cfg_enable``. The check needs only the refusal, so it passes,
  but that line of the log is from the older RTL.
* ``make check-sequence-wrap`` (85 minutes): over 2^30 + 16 records the RTL passes and survivor 90 is
  caught on event 2^30 (record 0x50c1000000000000 against 0x50c1400000000000), as in records 016 and 019.

Survivor 23 stays neither caught nor proved; it was not run by hand.

Review
------

One reviewer who got the requirements, record 023 and the plan found 14 findings (R59 to R72 in
``doc/design_review.rst``): two errors (trace pins spread over the macros, and the plan's claim that the
M8 straps over the macros stay unchanged, which was wrong in its wording only, since the macro grid finds
each macro by its master), seven gaps and five notes. Each is answered in the specification, the flow or
the choice of floorplan 3, with the check that covers it.

Release 4.0 against release 3.0
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout (at 05d1dd3; the commits after it change
only documents and the layout picture): the views, ``SIGNOFF PASS marlow_mcc_compact: 30 passed`` with
the lock compared and the figures recorded, and every own script passed (``sign-off and own scripts:
passed``). Routed DEF MD5 dade2925.

=============================  ================  ================
Figure (sign-off)              Release 3.0       Release 4.0
=============================  ================  ================
Die                            25,743 um2        22,084 um2
Placed cells (w/o spares)      49,415 (48,869)   49,453 (48,915)
Cell area                      7,919 um2         7,884 um2
Wire                           389,316 um        383,968 um
Global-route usage             15.98%            18.81%
Power (workload)               68.97 mW          68.79 mW
Clock network                  4.12 mW           3.97 mW
Registers                      5.53 mW           5.53 mW
Combinational logic            1.83 mW           1.80 mW
Setup, func, SS                +152.4 ps         +124.3 ps
Hold, FF, both modes           +13.3 ps          +9.4 ps
Setup, shift, SS               +472.5 ps         +431.7 ps
IR drop                        2.31%             2.31%
Core clock skew                18.1 ps           22.9 ps
Insertion, SS and FF           283.1, 171.4 ps   275.9, 168.4 ps
SLVT, routed                   4.6%              0.6%
Clock trunks on M6 and M7      97.5%             97.2%
Mutants                        28/30, 18/20      28/30, 18/20
=============================  ================  ================

The worst setup paths at SS are the counters (+124.3 ps, ``g_counter[1]``), the graph loop (+133.7 ps),
FIFO to decode (+135.0 ps) and ``viol_ready`` into the skid gates (+139.6 ps), which is no longer the
worst. The setup given up against release 3.0 is the SLVT recovery's, which spends slack down to the
repair margin. The worst hold is a scan link inside decode's per-core state (+9.4 ps in both modes).

Own scripts on release 4.0: the floorplan and scan targets on the placed and the routed DEF, scan shift
through all eight chains, the four-state reset runs, every bench run in four states, the start,
minimum-length and power-order runs, the resume case, the rules report and its bad copy, the clock report,
the spare report (50 groups, 538 cells, every cell within 15.8 um of a group, room for a fix of ECO 1's
size at the ring node, the pipeline control and the log) and its bad copies, the ECO stage's fault check,
and the read-back of every hand-off view with its five bad copies. On release 4.0's views the Liberty
read-back finds no port reading more than 0.18 ps better than flat timing at any corner, and no hold
better at all (the revision ties no longer hold ``ring_in_data[8]``'s AOI221 input high).

Not run for release 4.0: the grid comparison (its grid is new), ``make model`` (its models read no RTL)
and survivor 23 by hand.

Release run
-----------

A fresh clone of becf9a8 beside the project folder ran ``make release`` with only PATH set and an empty
HOME (00:46 to 01:45, exit 0): release 3.0's routed DEF rebuilt from af490a5 byte for byte, release 4.0's
routed DEF MD5 dade2925 as in the working checkout, ``SIGNOFF PASS marlow_mcc_compact: 31 passed`` under
the release bars with the lock and the record compared, and ``sign-off and own scripts: passed``. A
second fresh clone passed ``.ci/run`` with only PATH set (ci: 7 passed, 0 failed, 641 s).
