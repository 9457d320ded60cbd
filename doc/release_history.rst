==========================
Marlow-MCC Release History
==========================

Marlow-MCC has had nine releases, from 1.0 at commit 804a318 to 5.1 at
b9df8dd. Releases 1.0, 2.0, 3.0, 4.0, 5.0 and 5.1 are new layouts with every
mask new. Release 1.1 keeps release 1.0's RTL and layout and adds checks, release
1.2 is an ECO on release 1.1's routed database, and release 2.1 is a fix in
metal alone on release 2.0's base layers. Releases 1.0 to 3.0 and 5.1 sit in
the chip's first slot (die 25,743 um2, 48% starting utilization), and releases
4.0 and 5.0 in a smaller slot (22,084 um2, 56%) that the requirements do not
give. Each release is one commit, its routed DEF rebuilds from
that commit byte for byte, and its record in ``runs/`` gives the runs that
released it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 14 22 38

   * - Release
     - Commit
     - Record
     - ``ID``
     - Routed DEF MD5
     - Rebuilt by
   * - 5.1
     - b9df8dd
     - 027
     - 0x4D43_0549
     - b32de271
     - ``make signoff`` or ``make gds`` at b9df8dd or later, from RTL to GDS.
       Make holds no MD5 of this DEF. Record 027's release run compared it
       with the working checkout's.
   * - 5.0
     - c15c950
     - 025
     - 0x4D43_0549
     - 8bda63c1
     - ``make release50-def``, with its MD5 checked
   * - 4.0
     - becf9a8
     - 024
     - 0x4D43_0449
     - dade2925
     - ``make release40-def``, with its MD5 checked (also part of ``make
       signoff``)
   * - 3.0
     - af490a5
     - 023
     - 0x4D43_0349
     - ba8ad020
     - ``make release30-def``, with its MD5 checked
   * - 2.1
     - 912de5f
     - 022
     - 0x4D43_0249
     - 0877766b
     - ``make release21-def`` (release 2.0's flow, then the metal-only
       stage), with its MD5 checked
   * - 2.0
     - e1bf911
     - 021
     - 0x4D43_0149
     - 95da6ace
     - ``make release20-def``, with its MD5 checked
   * - 1.2
     - a64a6de
     - 020
     - 0x4D43_0049
     - 4536df86 (ECO block), 2d182672 (released block underneath)
     - ``make release12-def``, with the ECO block's MD5 checked
   * - 1.1
     - 19eaf12
     - 017
     - 0x4D43_0049
     - 2d182672
     - ``make release`` in a checkout of its commit. No target here.
   * - 1.0
     - 804a318
     - 015
     - 0x4D43_0049
     - 2d182672
     - ``make release`` in a checkout of its commit. No target here.

Each ``releaseNN-def`` target unpacks the commit into a folder of its own
under ``build/``, builds it there with that commit's Makefile from an empty
environment, and fails unless the DEF's MD5 is the released one. A whole
earlier release, views included, builds from its own checkout, for example
``git worktree add ../r12 a64a6de && make -C ../r12 release`` for release 1.2.

The main sign-off figures of each release, from its record:

========  ==========  ==========  ========  ==================  ==========  ==========
Release   Setup, SS   Hold, FF    Power     Placed cells,       Wire        Record
                                            without spares
========  ==========  ==========  ========  ==================  ==========  ==========
5.1       +139.8 ps   +12.3 ps    51.48 mW  49,340              374,349 um  027
5.0       +143.4 ps   +10.0 ps    51.34 mW  48,947              368,543 um  025
4.0       +124.3 ps   +9.4 ps     68.79 mW  48,915              383,968 um  024
3.0       +152.4 ps   +13.3 ps    68.97 mW  48,877              389,316 um  023
2.1       +174.6 ps   +11.1 ps    69.68 mW  52,220              441,774 um  022, 023
2.0       +174.4 ps   +11.1 ps    69.68 mW  52,220              441,560 um  021
1.2       +116.1 ps   +7.9 ps     68.90 mW  50,022              390,993 um  020
1.0, 1.1  +115.4 ps   +7.9 ps     68.9 mW   49,999              390,560 um  014, 020
========  ==========  ==========  ========  ==================  ==========  ==========

Power is the sign-off's workload run at TT. Release 3.0's 48,877 counts 538
spares, and its layout held 546, so the count of record 024 is 48,869.


Release 5.1
===========

Release 5.1 (commit b9df8dd, record 027) is release 5.0's RTL laid out anew at
the specification's 48% starting utilization, in release 3.0's slot, with the
outline, pins, pin order and power grid of release 3.0. Releases 4.0 and 5.0
had moved to 56% in a smaller slot that the requirements do not give, and
every floorplan check had followed the moved figure. Shift mode now times
``scan_en`` against the scan budget on the core clock, where releases 1.0 to
5.0 held it at 1 by case analysis, so that no check reached its paths.
``ID`` still reads 0x4D43_0549, since the RTL is release 5.0's.

Sign-off with ``--record`` at f5a3fc9 gave SIGNOFF PASS marlow_mcc (30 passed,
the lock compared), with the pins, pin order and outline frozen against
release 3.0's routed DEF, and every project script passed. Release 5.0's routed
DEF now rebuilds from c15c950 by ``make release50-def`` (MD5 8bda63c1).
A fresh clone of b9df8dd beside the project folder ran ``make release`` with
only PATH set and an empty HOME and exited 0 in 60 minutes. Release 3.0's
routed DEF was rebuilt from its commit byte for byte (MD5 ba8ad020), release
5.1's routed DEF came out as b32de271, the same as in the working checkout,
and the sign-off gave SIGNOFF PASS marlow_mcc under the release bars (31
passed, the lock and the record compared) with every project script passing.
A second fresh clone passed ``.ci/run`` with only PATH set (ci: 9 passed, 0
failed, 841 s).

Release 5.0
===========

Release 5.0 (commit c15c950, record 025) gates each of the block's fourteen
SRAM macro clock pins by the access that needs it, in release 4.0's slot. Its
function, outline, pin places and power grid are release 4.0's, every mask is
new, and ``ID`` reads 0x4D43_0549 (revision 5). The RTL was frozen at 1a2caed,
and nothing in ``rtl/`` changed after it.

We did this for power. In the kit's SRAM models a macro clock pin costs the
same 2.69 pJ on every edge, enabled or not, so release 4.0's macros took 57.49
of its 68.79 mW in the workload run. Each macro clock pin now has its own
``ICGx8DC`` in the ``macro_clock_gate`` wrapper, inside its SRAM wrapper
(*Marlow-MCC Specification*, Macro clock gates):

- the order table's write ports are enabled by their way's write and its read
  ports by the lookup, the store table and the log by their accesses, and the
  FIFO's write ports on ``clk_trace`` by the staged write and its read ports by
  the pop;
- ``scan_en`` forces every gate on, so in shift mode the macros see every edge
  as before;
- the macros' own enables stay connected, so each access of release 4.0
  happens at the same edge, which ``make check-macro-access`` holds every bench
  run to (0 added, 0 lost in 12 runs);
- the tree builder runs through the gates and balances the macro pins with the
  registers, and the clock report checks each gate's enable and test enable on
  the routed netlist.

The power was predicted from release 4.0's figures and the duty that the
workload gives each pin (``make macro-duty macro-prediction``): 40.14 mW of
macros instead of 57.49, and a goal of at most 52.1 mW (the prediction plus
0.5 mW for the spread between layouts). The prediction was written beside the
first 5.0 layout, not before it, and the goal takes the prediction, not that
layout's figure. Release 5.0 measures 51.34 mW, and its macros 40.13 mW,
within 0.01 mW of the prediction on every instance. The figures rest on the
kit's models. A compiled SRAM gates its own arrays by its enable, and the gates
would save it about 0.1 mW in this workload. The gates themselves measure
0.040 mW against the predicted 0.108 mW, because the tree builder's buffer
after each gate drives the macro pin and that buffer's power falls in the clock
network (see *Marlow-MCC Open Items*).

Two flow changes came with it, each with its cause in record 025. SLVT cells go
back to LVT after the repair on the global routes only where their paths keep
110 ps of setup (the 85 ps margin plus the 24.6 ps that the recovery cost in
record 024), so the recovery no longer spends setup down to the repair margin.
``FAx1`` is kept out of synthesis and repair, because the kit also times its
sum output from its own carry output. The flat timer drops those arcs and the
router's timer takes them, so the slow Liberty view read ``trace_valid`` 10.8
ps better than flat timing on the first layout. Two checks were mended as well.
The spare trial now restores its load through a two-input NAND2, so that the
tied-input bad copy is a real fault, and the clock report counts every macro
clock pin (12 on ``clk_core``, 2 on ``clk_trace``).

The review of the macro clock gates (R73 to R80 in *Marlow-MCC Design Review*)
found one error and four gaps, each answered with its covering check. Release
4.0's open items that this release took are closed: the grid comparison is
back in the sign-off, the SLVT recovery keeps a floor, ``make check-mutants``
ran on release 5.0's RTL and its proof log names ``cfg_restart``, ``make
check-sequence-wrap`` passed (survivor 90 caught, 86 minutes) and ``make model``
passed (four runs, no error).

Sign-off with ``--record`` in the working checkout at 5406b1f gave SIGNOFF PASS
marlow_mcc_compact (30 passed, the lock compared), with the pins and outline
frozen against release 4.0's routed DEF, and every project script passed.
A fresh clone of c15c950 beside the project folder ran ``make release`` with
only PATH set and an empty HOME and exited 0 in 53 minutes. Release 4.0's
routed DEF was rebuilt from its commit byte for byte (MD5 dade2925), and
release 5.0 was built from RTL to GDS (routed DEF MD5 8bda63c1, the same as in
the working checkout). The sign-off gave SIGNOFF PASS marlow_mcc_compact under
the release bars (31 passed, the lock and the record compared), and the
project's scripts passed (``sign-off and own scripts: passed``). A second fresh
clone passed ``.ci/run`` with only PATH set (ci: 8 passed, 0 failed, 715 s).
Outside the release run, the proof of survivor 24 by hand ended without an
answer after 1,355 s. Test patterns were not generated, because no pattern
generator is installed.

To rebuild release 5.0, run ``make release50-def`` (its routed DEF, with the
MD5 checked), or ``make signoff`` in a checkout of c15c950 or of any commit up
to record 026's, which changed documents and added the power runs.


Release 4.0
===========

Release 4.0 (commit becf9a8, record 024) moved the block into the chip's
smaller slot: the same 2:3 shape at 56% starting utilization instead of 48%,
a die of 121.716 by 181.440 um (22,084 um2, 14% less than release 3.0's
25,743). Its function is release 3.0's, and ``ID`` reads 0x4D43_0449 (revision
4). The RTL was frozen at 89a348b, which changes only the revision. Every pin
keeps release 3.0's edge and its order along that edge. The locked limits of
the compact slot (``signoff/marlow_mcc_compact.limits.toml``, the die at most
22,300 um2) came in with it, and ``signoff/marlow_mcc_compact.toml`` replaced
``marlow_mcc.toml``.

Release 3.0's flow in the new outline, with only the edits it needed there,
routed and passed every sign-off check but the wire goal (412,373 um against
410,000). Three floorplans were tried (*Marlow-MCC Specification*, Compact
outline), and floorplan 3 was taken:

- the reach matrix takes three placement rows per column instead of four (0.81
  um), so it is 58.9 um tall and release 3.0's three-high register-file stacks
  fit over it, which recovered the wire (383,968 um);
- the log moves up the east edge to sit just above the matrix, the violation
  pins just above the log, the ring pins above them, and the trace pins over
  the channel between the register-file columns;
- the power grid keeps its recipe on the narrower core, and the spare groups
  are sited anew;
- SLVT cells that no path needs go back to LVT after the repair on the global
  routes, so the routed block has 301 SLVT cells (0.6%).

Release 3.0's open items were closed in this release. The Liberty read-back had
dropped the hand-off SDC's derate (0.80 of the 2.27 ps), and the rest is a
difference between the two timers, so the port tolerance went back to 2 ps.
The SLVT share's rise was mostly where it had been measured (release 3.0's
13.4% was on its placed DEF, its final share 4.6%), and only 54 of its 2,262
final SLVT cells were needed. The margin budget now rests on three layouts, and
``make check-mutants`` and ``make check-sequence-wrap`` ran on release 4.0's
RTL with release 2.0's verdicts. The review of the compact plan (R59 to R72 in
*Marlow-MCC Design Review*) found two errors, both fixed before the final
layout.

Sign-off with ``--record`` in the working checkout at 05d1dd3 gave SIGNOFF PASS
marlow_mcc_compact (30 passed, the lock compared), with the pin order frozen
against release 3.0's routed DEF, and every project script passed. A fresh
clone of becf9a8 ran ``make release`` with only PATH set and an empty HOME and
exited 0 in 59 minutes. Release 3.0's routed DEF was rebuilt byte for byte
(MD5 ba8ad020), release 4.0's routed DEF came out as in the working checkout
(MD5 dade2925), and the sign-off gave SIGNOFF PASS marlow_mcc_compact under the
release bars (31 passed, the lock and the record compared). A second fresh
clone passed ``.ci/run`` with only PATH set (ci: 7 passed, 0 failed, 641 s).
Not run for release 4.0: the grid comparison (its grid was new), ``make model``
and survivor 23 by hand.

``make release40-def`` rebuilds release 4.0's routed DEF from becf9a8 and checks
its MD5 (dade2925). Release 5.0's sign-off starts its frozen pins and outline
and its grid comparison from it.


Release 3.0
===========

Release 3.0 (commit af490a5, record 023) was the all-layer base in release
1.2's slot, with release 2.1's resume in the RTL. Release 2.1's patch was folded
into ``rtl/`` and ``tb/`` at b0fe9a4, and the RTL was frozen at 0eae696
(revision 3), so ``ID`` reads 0x4D43_0349. From then on ``make signoff`` and CI
sign off HEAD's block alone.

The job was to win back what release 2.0's repair margin had cost, at its
causes. Measurement runs showed that the 130/15 ps margins cost about 1,115
cells and no wire or power, that the wire came with the new synthesis netlist
(the matrix's 5,324 flops had been placed in no order), and that about 2,500
hold buffers sat on scan links between clock leaves. The fixes, each with its
effect in record 023:

- the reach matrix is held as a staggered array through both global
  placements;
- the second global placement is no longer timing-driven;
- the scan chains are stitched again by clock leaf after the tree;
- synthesis puts a path margin of 150 ps on the counters and 140 ps on every
  clock-gate enable;
- the repair margins come from an endpoint-by-endpoint budget against
  sign-off (``make margin-budget``): 85 and 12 ps at repair, 81 and 10 ps after
  routing (*Marlow-MCC Specification*, Repair margins).

Against release 2.0, placed cells without spares fell from 52,220 to 48,877,
wire from 441,560 to 389,316 um and power from 69.68 to 68.97 mW, with setup at
+152.4 ps and hold at +13.3 ps. The review of the recovery plan (R48 to R58 in
*Marlow-MCC Design Review*) found three errors, all fixed before the final
layout.

In the working checkout's ``make signoff`` two project checks failed and were
mended before the release. The spare report's group fault now removes groups
down to one below the plan, and the Liberty read-back's port tolerance went from
2 to 3 ps, because the slow view read ``ring_in_data[8]``'s hold 2.3 ps better
than flat. Release 4.0 found the cause and went back to 2 ps. A fresh clone of
af490a5 ran ``make release`` with only PATH set and an empty HOME and exited 0
in 65 minutes, with release 1.2's routed DEF rebuilt byte for byte (MD5
4536df86), release 3.0's routed DEF as in the working checkout (MD5 ba8ad020)
and SIGNOFF PASS marlow_mcc under the release bars (31 passed, the lock and the
record compared). A second fresh clone passed ``.ci/run`` with only PATH set
(ci: 7 passed, 0 failed, 627 s). Not run for release 3.0: ``make model``,
``make check-mutants`` and ``make check-sequence-wrap``.

``make release30-def`` rebuilds release 3.0's routed DEF from af490a5 and checks
its MD5 (ba8ad020). Its pins set the pin places of the compact outline (``make
pin-places``), and release 4.0's sign-off froze its pin order against it.


Release 2.1
===========

Release 2.1 (commit 912de5f, record 022) is release 2.0 with one fix in metal
alone, made on release 2.0's routed database from the spare cells that 2.0
placed for it. In releases 1.2 and 2.0, halt written 0 and back to 1 within one
configuration round trip may never reach the core, and the checker then stays
halted. Release 2.1 adds a resume flag that travels with the configuration
word, so every write that takes ``CONTROL.halt`` from 1 to 0 lets a halted
checker go on once, with halt still armed (*Marlow-MCC Specification*, Going
on after a halt). ``ID`` reads 0x4D43_0249 (revision 2).

At its commit the RTL and testbench were release 2.0's, and the change was
``eco/release21_resume.patch``, applied by make to a copy, with
``eco/release21_edits.tcl`` as the metal edit. Both stay in ``eco/`` as the
record of that fix, and release 3.0 has the patch in its RTL. The edit takes 14
spares (four scan flops, two on each of ``clk_ring`` and ``clk_core``, and ten
gates) and the two revision twins, rewires 42 pins and routes 29 nets again,
with no cell added, moved, removed or resized and no repair needed. Only M1 to
M6 and V1 to V5 change, and every base layer equals release 2.0's (its GDS
comparison at 912de5f). The LEF keeps its size and pins, and only its
obstructions follow the new routing. A first try loaded two of release 2.0's
``INVxp33`` nets and had 15 slew violations, so the edit makes its own
inverters.

Sign-off of ``signoff/marlow_mcc_2_1.toml`` with ``--record`` at 912de5f gave
SIGNOFF PASS (29 passed, the lock compared), with the base layers, pins, pin
order and outline frozen against release 2.0's routed DEF. No slack was given
away in the functional mode (setup +174.6 ps, hold +11.1 ps), and shift setup
is 0.2 ps lower (+473.9 ps). The project's scripts passed on release 2.1, with
the resume case passing on the patched copy and failing on release 2.0's RTL. A
fresh clone of a749f25 passed ``.ci/run`` with only PATH set (ci: 7 passed, 0
failed, 12 minutes). A fresh clone of 912de5f ran ``make release`` with only
PATH set and exited 0 in 67 minutes. Release 1.2's and release 2.0's routed
DEFs were rebuilt byte for byte (MD5 4536df86, 95da6ace), and release 2.1 was
built by the metal-only stage (routed DEF MD5 0877766b, the same as in the
working checkout). The sign-off gave SIGNOFF PASS marlow_mcc (31 passed) and
SIGNOFF PASS marlow_mcc_2_1 (30 passed) under the release bars with the lock
and the record compared, and the scripts of both releases passed. The review of
the fix plan (R24 to R47 in *Marlow-MCC Design Review*) found three errors in
the plan, which were fixed in the text and the edit before it was final. Not
run: ``make model`` and ``make check-sequence-wrap``.

``make release21-def`` rebuilds release 2.0 from e1bf911, applies the
metal-only stage of 912de5f, and checks the MD5 (0877766b).


Release 2.0
===========

Release 2.0 (commit e1bf911, record 021) was the base for tape-out before
release 3.0. It has the function of release 1.2, with halt on the first
violation now in the RTL (frozen at 09b2999), and is laid out anew in release
1.2's slot: the same die, core, pins, pin order and power grid, with new
placement, clock trees and routing. Its base layers carry 538 spare cells, so
that the next fix needs only metal, and ``ID`` gains a revision field (bits
11:8, 1 in release 2.0 and 0 in releases 1.0 to 1.2) whose bits a metal-only
release can step, so it reads 0x4D43_0149.

The spares are 50 groups of 538 cells (72 scan flops, 132 NAND2, 66 NOR2, 66
inverters, 25 each of AOI22, OAI22, AO21 and OA21, 16 AO22, 16 buffers, 66 tie
cells and the four revision twins). Every standard cell lies within 18.3 um of
a group, and there is room for a fix of ECO 1's size within 30 um of the ring
node, the pipeline control and the log (``make spare-report``). Placed cells
are 52,758, or 52,220 without the spares. Measured against the same flow
without them, the spares cost 0.24 mW, 2.6% of wire, 0.4 points of global-route
usage and 16.6 ps of setup. To keep release 1.2's slack, the repair margins went
to 130 ps of setup and 15 ps of hold, and the first scan flop's hold margin to
30 ps. The review of the spare plan (R1 to R23 in *Marlow-MCC Design Review*)
found six errors, in the text, the flow and the report, which were fixed before
the layout was final. The two halt gaps of release 1.2 are closed: the ``ring``
run aims records at the cycles around a restart's and a halt-0 transfer's apply
cycle and checks the pause against the specification's timeline.

The metal-only ECO stage (``flow/metal_eco.tcl``) was tried once on this layout
at e1bf911. It stepped the revision to 2 and cloned one ring-node register into
a spare flop, and its sign-off gave SIGNOFF PASS marlow_mcc_metal1 (29 passed).
The stage then made release 2.1.

Sign-off with ``--record`` in the working checkout gave SIGNOFF PASS (30
passed), with the outline, pins and pin order frozen against release 1.2's
routed DEF and the power grid equal to release 1.2's. A fresh clone of e1bf911
ran ``make release`` with only PATH set. Release 1.2's routed DEF was rebuilt
byte for byte (MD5 4536df86), release 2.0 was built from RTL to GDS (routed DEF
MD5 95da6ace, the same as in the working checkout), the sign-off gave SIGNOFF
PASS for ``signoff/marlow_mcc.toml`` under the release bars (30 passed), and
the project's scripts passed. The run took 83 minutes and exited 0. A second
fresh clone passed ``.ci/run`` with only PATH set (ci: 6 passed, 0 failed, 17
minutes). Both clones lay outside the folder that holds the locked limits, so
their runs listed the lock check as not applicable, and it passed in the
working checkout's sign-off. Outside the release run, in the working checkout,
the metal-only trial and its sign-off ran, and ``make check-sequence-wrap``
passed (88 minutes). ``make model`` was not run, because its models read no
RTL.

``make release20-def`` rebuilds release 2.0's routed DEF from e1bf911 and checks
its MD5 (95da6ace).


Release 1.2
===========

Release 1.2 (commit a64a6de, record 020) adds halt on the first violation
(``CONTROL.halt`` and ``STATUS.core_halted``) as ECO 1 on the layout of release
1.1. With halt set, the first violation record stops the checker taking trace
records, until the host clears halt or restarts. The block had been released
and placed on the chip, so the change was made as an ECO (record 018). Release
1.1's RTL, scripts and database stayed as they were, the RTL and testbench
change was ``eco/eco1_halt.patch`` applied to a copy, and the layout change was
``flow/eco1_edit.tcl`` on the released database, with its own sign-off
configuration ``signoff/marlow_mcc_eco1.toml``. ``ID`` does not change in 1.2
(0x4D43_0049). The edit adds 23 cells and moves, removes and resizes none. The
review of the change (E1 to E19 in *Marlow-MCC Design Review*) found no error,
and each of its gaps got a directed test.

A first candidate at 0e50fa7 (record 019) passed its release run but was not
released. Its edit had sourced the layer resistances and capacitances before
any library set the units, so they were stored a thousand to a trillion times
off, and the router rewired 780 released nets around the ECO (798 nets routed
again at sign-off). With the libraries loaded first (afc6fa8), the same 23
cells go at the same sites and 64 nets are routed again. Setup is +116.1 ps at
SS, shift setup +358.1 ps and hold +7.9 ps at FF.

A fresh clone of a64a6de ran ``make release`` with an empty HOME and only PATH
set and exited 0 in 70 minutes. The released block's routed DEF came out byte
for byte that of releases 1.0 and 1.1 (MD5 2d182672) and the ECO block's that
of the working checkout (MD5 4536df86). Under the release bars it gave SIGNOFF
PASS marlow_mcc (29 passed) and SIGNOFF PASS marlow_mcc_eco1 (30 passed), and
the project's scripts passed on both blocks. A second fresh clone passed
``.ci/run`` with only PATH set (ci: 7 passed, 0 failed, 13 minutes). The mutant
proofs and the sequence-wrap run on the patched copy (record 019) read only the
RTL, which the fix did not change, so they stand for release 1.2. ``make
model`` was not run again.

``make release12-def`` rebuilds release 1.2's ECO block from a64a6de and checks
its MD5 (4536df86). Releases 2.0 and 3.0 froze their outline and pins against
it.


Release 1.1
===========

Release 1.1 (commit 19eaf12, record 017) has the RTL and layout of release 1.0
and the checks of record 016, which catch two more mutant survivors. The
``reset_crossing`` run gained a sweep of ring resets that holds the ring
reset's lower bound, which the specification now states, and catches survivor
9. ``make check-sequence-wrap`` streams 2^30 + 16 records through the block and
catches survivor 90, outside the sign-off's 40-second bench limit. ``ID`` reads
0x4D43_0049.

A fresh clone of 19eaf12 ran ``make release`` with an empty HOME and exited 0
in 37 minutes. It rebuilt the layout byte for byte (routed DEF MD5 2d182672),
gave SIGNOFF PASS marlow_mcc (29 passed, the record compared), and every
project script passed. A second clone passed ``.ci/run`` with only PATH set
(ci: 6 passed, 0 failed, 7 minutes). Both clones lay outside the folder that
holds the locked limits, so the lock check was not applicable there, and it
passed in record 016's sign-off in the working checkout. Not run for release
1.1: ``make model``, ``make check-mutants`` and ``make check-sequence-wrap``,
each of which had passed on the same RTL.

Release 1.1 builds from its own checkout (``make release``). No target of
HEAD rebuilds it.


Release 1.0
===========

Release 1.0 (commit 804a318, record 015) is the first signed-off release, at a
window of 73 events, and ``ID`` reads 0x4D43_0049. After the first sign-off at a
window of 64 (record 009, commit ebc4bda), three changes led to it. The core
side of the ring handshakes was made to wait while the ring is in reset (record
010), which brought the rule that ``rst_ring_n`` must be low for 21 ns before
``rst_core_n`` rises. The window went to 69 (record 011), and to 73 once
dropping the bar on the fractional-drive cells (record 012) had shrunk the
block (record 013). The RTL was frozen again at 74d67d0. The post-route ECO stage and the hand-off views
with their read-back checks were added (record 014).

Its figures are those of record 014: setup +115.4 ps at SS, hold +7.9 ps at FF
in both modes, 49,999 placed cells, die 25,743 um2 (goal at most 26,500), static
IR drop 2.31%, 68.9 mW, SLVT 1.3%, 0 router violations, and mutants 27 of 30 and
18 of 20. A fresh clone of 804a318 ran ``make release`` with an empty HOME and
exited 0 in 57 minutes. It rebuilt the layout of records 013 and 014 byte for
byte (routed DEF MD5 2d182672) and gave SIGNOFF PASS marlow_mcc (30 passed,
frozen, antenna, rebuilt and levels not applicable), and the project's scripts
passed. A second fresh clone passed ``.ci/run`` with only PATH set (ci: 6
passed, 0 failed, 8 minutes). Not run for the release: ``make model`` and
``make check-mutants``, both of which had passed on the same RTL.

Release 1.0 builds from its own checkout (``make release``). No target of HEAD
rebuilds it.


Other make targets
==================

These targets stand beside the ones that the README describes.

=========================================  ====================================================================
Target                                     What it does
=========================================  ====================================================================
``resume-case``                            the halt and resume case in four states (also in CI)
``spare-report spare-report-faults``       the spare inventory of the routed DEF, and its bad copies
``margin-budget``                          the flow's final timing against sign-off's, endpoint by endpoint
``release12-def`` to ``release40-def``     releases 1.2, 2.0, 2.1, 3.0 and 4.0 rebuilt from their commits,
                                           each checked by MD5
``pin-places``                             the pin places of the compact outline, from release 3.0's DEF
``picture``                                ``doc/layout.png`` from the routed GDS
``integration-figures``                    regenerates ``doc/integration_figures.rst``
``power-runs``, ``power-table``            sign-off's power runs alone, and ``doc/traffic_power.rst`` from them
``power-faults``                           the power runs' bad copies: design file, log never read, window, duty
``power-bench-check``                      sign-off's design and bench checks on the power runs' testbench (CI)
``check-mutants``                          the equivalence proofs of the surviving mutants
``check-sequence-wrap``                    2^30 records on the RTL and on survivor 90 (about 76 to 88 minutes)
=========================================  ====================================================================
