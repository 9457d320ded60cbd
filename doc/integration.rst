===============================
Marlow-MCC Integration Notes
===============================

Marlow-MCC is hardened once as the flat block ``marlow_mcc`` and placed twice on
the trace-analysis chip, once for each coherence domain. Nothing in the block
depends on where it is placed or which copy it is. Each copy takes its ring
address from the ``ring_node_id`` straps, so the two copies differ only in how
those six pins are tied.

The measured figures below are generated from one build's layout and reports
by ``make integration-figures`` into ``integration_figures.rst``, which names
the layout by its checksum and the sign-off run that timed it. Each table says
which report a figure comes from. The ports, the ring registers and every
behaviour seen at the ports are specified in *Marlow-MCC Interface*, and the
checking rules, clocking and resets in *Marlow-MCC Specification*.


Changes in release 5.1
======================

Release 5.1 is release 5.0's RTL and function laid out anew at 48% starting
utilization, in the slot that releases 1.2 to 3.0 held. Every mask changes.
The die, every pin with its shape and order, and the power grid are release
3.0's: sign-off's frozen check compares the pins, their order and the outline
with release 3.0's routed DEF, and ``make grid-compare`` its special wiring and
supply pins line for line.

==========================  ==============================================================
Item                        Change in release 5.1
==========================  ==============================================================
Masks                       all layers, base layers included
Outline                     die 131.328 x 196.020 um (25,743 um2), core 129.168 x
                            193.860 um, as in release 3.0
Pins and power grid         release 3.0's
Reserved M7 tracks          the same offset from the die's west edge, x = 0.208 + 0.256 k
                            um. The die is 513 periods wide, so both edges fall on a
                            period.
Ring registers              ``ID`` reads 0x4D43_0549, revision 5, as in release 5.0
Netlist                     new layout: 49,878 placed cells, 538 of them spares (50
                            groups and the four revision twins), none used
Power, workload run         51.48 mW (release 5.0: 51.34 mW), 40.13 mW of it in the
                            macros
Timing views                rebuilt (Liberty, netlist, SPEF, SDC). In shift mode
                            ``scan_en`` now carries the scan budget of 0 to 4.5 ns on
                            ``clk_core``, and the crossing bounds start at registers.
                            The functional constraints are unchanged.
Scan chains                 the same eight chains on the same ports and clocks, stitched
                            anew, so the test patterns must be generated again for 5.1
                            from ``marlow_mcc_scan_chains.txt``. No pattern generator is
                            installed where the block was built, so none were made.
LEF                         release 3.0's size and pins, new obstructions
==========================  ==============================================================


Changes in release 5.0
======================

Release 5.0 gates each SRAM macro clock pin by the access that needs it, with release 4.0's function,
outline and pin places. Every mask changes, but the die, every pin shape and the supply straps and pins
are release 4.0's, so the chip's floorplan and top-level routes stay as they are. Sign-off's frozen check
compares the pins and the outline with release 4.0's routed DEF, and the grid comparison its special
wiring line for line.

==========================  ==============================================================
Item                        Change in release 5.0
==========================  ==============================================================
Masks                       all layers, base layers included
Outline and pins            unchanged from release 4.0
Power grid                  unchanged from release 4.0
Macro clock gates           each of the 14 macro clock pins behind its own ``ICGx8DC``,
                            enabled by its port's access and forced on by ``scan_en``,
                            so in ``shift`` the macros see every edge as before
Power, workload run         51.34 mW (release 4.0: 68.79 mW). Clock network 3.91 mW,
                            registers 5.53 mW, logic 1.78 mW, macros 40.13 mW, of which
                            24.0 mW are the locked per-instance powers
Static IR drop              1.73% (release 4.0: 2.31%)
Ring registers              ``ID`` reads 0x4D43_0549, revision 5. The registers and their
                            behaviour are release 4.0's, see *Marlow-MCC Interface*.
Netlist                     new layout: 49,485 placed cells, 538 of them spares (50
                            groups and the four revision twins), none used
Timing views                rebuilt (Liberty, netlist, SPEF, SDC). The port budgets and
                            constraints are unchanged.
Scan chains                 the same eight chains on the same ports and clocks, stitched
                            anew, so their order and last flops change and the test
                            patterns must be generated again for 5.0 from
                            ``marlow_mcc_scan_chains.txt``. No pattern generator is
                            installed where the block was built, so none were made.
LEF                         the same size and pins, new obstructions
Reserved M7 tracks          as in release 4.0: the die is 475.45 periods wide, so the
                            block's west edge must sit on a period of the chip's pattern,
                            with the block unmirrored
==========================  ==============================================================

Power by macro in the workload run, in mW (sign-off's instance power with the locked part):

===================  ===========  ===========
Macro                Release 4.0  Release 5.0
===================  ===========  ===========
Order table way 0    7.981        5.332
Order table way 1    7.974        4.667
Order table way 2    7.974        4.667
Order table way 3    7.974        4.667
Store table          7.561        6.671
FIFO low half        7.239        6.501
FIFO high half       7.238        6.499
Violation log        3.548        1.129
Total                57.489       40.133
===================  ===========  ===========

These figures rest on the kit's SRAM models, which charge the same clock-pin energy on every edge, enabled
or not, and have a typical view only. With a compiled SRAM most of the saving would already be in the
macro, and the gates would save about 0.1 mW in this workload.

Changes in release 4.0
======================

Release 4.0 moves the block into the chip's smaller slot, with release 3.0's
function. The die is 121.716 by 181.440 um (22,084 um2) instead of 131.328 by
196.020 um, and every mask changes. Each pin stays on release 3.0's edge and in
its order along that edge, which sign-off's frozen check compares with release
3.0's routed DEF, so the chip's top-level nets keep their topology, but every
pin moves. The chip's floorplan must give the block the new outline, move the
pin targets of the trace hub, the violation consumer and the ring to the new
places in the LEF, and take the new supply straps.

==========================  ==============================================================
Item                        Change in release 4.0
==========================  ==============================================================
Masks                       all layers, base layers included
Outline                     die 121.716 x 181.440 um, core 119.556 x 179.280 um, origin at
                            the lower left corner as before
Pins                        the same edges and order. The trace pins sit over 34.5 to
                            53 um of the north edge, the violation pins over 109 to
                            126 um of the east edge and the ring pins over 128 to
                            176 um above them, the scan pins and ``clk_core`` and
                            ``rst_core_n`` at their places scaled to the new south edge
                            (``clk_core`` 5.5 um from the south-west corner). The LEF
                            gives every shape.
Power grid                  the same recipe on the new width: 23 pairs of M9 straps,
                            1.2 um wide at a 5.12 um pitch, and M8 straps over the
                            macros at their new places
Reserved M7 tracks          the same offset from the die's west edge, x = 0.208 +
                            0.256 k um. The die is 475.45 periods wide, so the block's
                            west edge must sit on a period of the chip's pattern, with
                            the block unmirrored.
Ring registers              ``ID`` reads 0x4D43_0449, revision 4. The registers and their
                            behaviour are release 3.0's, see *Marlow-MCC Interface*.
Netlist                     new layout: 49,453 placed cells, 538 of them spares (50
                            groups and the four revision twins), none used
Timing views                rebuilt (Liberty, netlist, SPEF, SDC). The port budgets and
                            constraints are unchanged. The views' arcs carry the block's
                            derate, so the chip holds the view's cell derate at 1.0.
Scan chains                 the same eight chains on the same ports and clocks, stitched
                            anew, so their order and last flops change and the test
                            patterns must be generated again for 4.0
                            (``marlow_mcc_scan_chains.txt`` lists each chain)
LEF                         new size, pins and obstructions
==========================  ==============================================================


Changes in release 3.0
======================

Release 3.0 is a new layout of the block in the slot that releases 1.2 to 2.1
hold, with release 2.1's function. Every mask changes. The pins, pin order,
outline, power grid and reserved M7 tracks do not: sign-off's frozen check
compares them with release 1.2's routed DEF, which releases 2.0 and 2.1 kept,
and ``make grid-compare`` shows the special wiring and supply pins equal line
for line.

==========================  ==============================================================
Item                        Change in release 3.0
==========================  ==============================================================
Masks                       all layers, base layers included
Ring registers              ``ID`` reads 0x4D43_0349, revision 3. The registers and their
                            behaviour are release 2.1's, see *Marlow-MCC Interface*.
Netlist                     new synthesis and layout: 49,415 placed cells, 538 of them
                            spares in 50 groups, none used
Timing views                rebuilt (Liberty, netlist, SPEF, SDC). The port budgets and
                            constraints are unchanged.
Scan chains                 the same eight chains on the same ports and clocks, stitched
                            anew by clock leaf, so their order and last flops change and
                            the test patterns must be generated again for 3.0
                            (``marlow_mcc_scan_chains.txt`` lists each chain)
LEF                         the same size, site and pins; new obstructions
Pins, outline, grid         unchanged
==========================  ==============================================================


Changes in release 2.1
======================

Release 2.1 is release 2.0 with a fix in metal alone. Its base layers are
release 2.0's cell for cell, so only the metal and via masks change, and the
pins, the outline, the power grid and the reserved M7 tracks are exactly those
of release 2.0. The fix adds the resume flag, so that a host
lets a halted checker go on with halt still set by writing ``CONTROL.halt`` as
0 and then 1 at any spacing (*Marlow-MCC Specification*, Going on after a
halt). It uses 14 of the spare cells that release 2.0 placed, beside the ring
node and the pipeline control, and moves two of ``ID``'s revision bits onto
their twin tie cells.

==========================  ==============================================================
Item                        Change in release 2.1
==========================  ==============================================================
Masks                       metal and via only: M1 to M6 and V1 to V5 change, every base
                            layer and M7 to M9 are unchanged (``make gds-compare``, layer
                            by layer against release 2.0's GDS, table below)
Ring registers              ``ID`` reads 0x4D43_0249, revision 2. A CONTROL write that
                            takes halt from 1 to 0 now always reaches the core side as
                            one resume, see *Marlow-MCC Interface*, Registers.
Netlist                     release 2.0's cells with 14 spare cells and two tie twins
                            wired in, 29 nets routed again
Timing views                rebuilt (Liberty, netlist, SPEF, SDC). The port budgets and
                            constraints are unchanged, and so is every port's timing
                            within the read-back tolerance.
Scan chains                 the same flops in the same order. Four spare flops now hold
                            state, so the test patterns must be generated again for 2.1.
LEF                         the same size, site and pins. Only the obstructions change,
                            where they follow the new routing (165 rectangles removed
                            and 143 added, against release 2.0's LEF).
Pins, outline, grid         unchanged, checked against release 2.0's routed DEF by the
                            sign-off's frozen check (base layers, pins, pin order and
                            outline) and against release 1.2's by the grid comparison
==========================  ==============================================================

The GDS comparison counts the shapes that each layer gained and lost, from the
two flattened layouts. Every layer not listed is unchanged.

=====  ======  =======  =====
Layer  GDS     Removed  Added
=====  ======  =======  =====
M1     19/0    29       39
V1     21/0    29       39
M2     20/0    127      193
V2     25/0    32       68
M3     30/0    69       179
V3     35/0    9        42
M4     40/0    20       96
V4     45/0    2        18
M5     50/0    15       44
V5     55/0    4        6
M6     60/0    6        9
=====  ======  =======  =====

The M1 and V1 shapes belong to the top level's routing of the rewired pins,
since every cell's own layout is unchanged.

``make handoff`` builds the views of release 2.1 in ``build/handoff``, and
``make signoff`` also builds release 2.0's in ``build/handoff-2.0``. The views
of releases 1.1, 1.2 and 2.0 are built from their commits (19eaf12, a64a6de
and e1bf911) with the same command.


Changes in release 2.0
======================

Release 2.0 is the function of release 1.2 laid out anew in the same slot on
the chip, with spare cells for metal-only fixes and a revision field in ``ID``.
The die, the core, every pin with its shape and order, the power grid and the
reserved M7 tracks are exactly those of release 1.2, so the block drops into
the place that integration has for it. Placement, clock trees and routing are
new. What integration sees change is listed below.

==========================  ==============================================================
Item                        Change in release 2.0
==========================  ==============================================================
Ring registers              ``ID`` reads 0x4D43_0149, with the revision (1) in bits
                            11:8, see *Marlow-MCC Interface*, Registers. ``CONTROL.halt``
                            and ``STATUS.core_halted`` are as in release 1.2.
Netlist                     new, from a new synthesis of the RTL with halt, plus the
                            spare cells and the revision's tie cells
Timing views                rebuilt (Liberty, netlist, SPEF, SDC). The port budgets
                            and constraints are unchanged.
Spare cells                 50 groups, 538 cells, placed by the flow after the first
                            global placement (see below)
Scan chains                 chains 0 to 5 (``clk_core``) hold 1,952 to 1,962 flops,
                            chain 6 (``clk_trace``) 171 and chain 7 (``clk_ring``) 401,
                            the spare flops among them
Outline, pins, power grid   unchanged, checked against release 1.2's routed DEF by the
                            sign-off's frozen check and the own grid comparison
==========================  ==============================================================

At release 2.0, ``make handoff`` built its views in ``build/handoff``. The
views of releases 1.1 and 1.2 are built from their commits (19eaf12 and
a64a6de) with the same command.


Metal-only fixes
================

Release 2.0's base layers carry spare cells so that a later fix needs new
masks for metal and vias only. The spares sit in 50 groups, full groups at
the ring node, the pipeline control and counters, the log, the FIFO control
and the order table's forwarding, and small groups everywhere else, so that
every standard cell has a group within 20 um. A full group holds two or three
scan flops, NAND2, NOR2, inverters, an AOI22 or OAI22, an AO21 or OA21, an AO22,
a buffer and a high and a low tie cell. Every spare input is tied low through
its group's tie cell, and the spare flops sit in the scan chains, on the root
net of their clock. *Marlow-MCC Specification*, Spare cells and revision, gives
the plan and how each missing gate is built from spares.

A fix is written as an edit file for the metal-only stage (``flow/metal_eco.tcl``,
run for release 2.1 by ``make release21`` with ``eco/release21_edits.tcl``),
which moves spare inputs from their tie nets onto the function, connects the
spare outputs, routes the touched nets again with the reserved M7 tracks kept
clear, and times both modes at both corners. No cell is added, moved, removed
or resized, and the fix's sign-off configuration holds the base layers, the
pins and the outline frozen against release 2.0's routed DEF. Each such release
steps ``ID``'s revision field by moving its bits' nets between their tie cells.


Outline and pins
================

The block is a rectangle with its origin at the lower left corner. Signal pins
sit on the die edge, on M4 on the east edge and on M5 on the north and south
edges, and nothing is pinned on the west edge. The trace stream faces north to
the trace hub, the violation stream and the ring face the east neighbour, and
the core clock enters near the south-west corner, where the chip's clock spine
lands. The LEF abstract gives every pin's exact shape.

.. include:: integration_figures.rst
   :start-after: .. outline
   :end-before: .. end of outline

.. include:: integration_figures.rst
   :start-after: .. pins
   :end-before: .. end of pins


Routing over the block
======================

Signals inside the block use M2 to M7, and M8 and M9 carry power. Every fourth
M7 track is reserved for chip nets that cross the block. No wire, via, pin or
obstruction of the block touches one, and the abstract leaves them open, with a
strip of half a wire width plus one spacing kept clear on each side.

.. include:: integration_figures.rst
   :start-after: .. tracks
   :end-before: .. end of tracks


Power
=====

The block's supply pins are its M9 straps, which run the height of the core.
M8 carries short straps over the macros only, and the rows are fed from M9
through via stacks. The chip grid must connect to every M9 strap of both nets.
Sign-off measured the static drop with each strap fed over its whole length,
so a chip grid that reaches the straps at only a few points adds its own
lateral drop on M9 on top of the figures below.

.. include:: integration_figures.rst
   :start-after: .. power
   :end-before: .. end of power

The specification gives the block 3% of the supply on each rail as its own
share of the static drop, and the chip grid's drop down to the M9 straps adds
to it. The macros are taken at the fixed powers of the specification, because
their models have no power of their own, so the drop is an estimate.

.. include:: integration_figures.rst
   :start-after: .. drop
   :end-before: .. end of drop

Since release 5.0 each macro clock pin is gated by its access, so the block's
power follows its traffic. Sign-off measured it in three runs on the routed
block: the workload of the sign-off of record, an idle run with the
checker enabled and no trace record, and a stress run with a record on every
trace cycle over every order-table set, in which violations collect in the log
while the host is stalled (113 records, about 110 of its 256 entries) and leave
it after (record 026). The bound clocks every macro on every edge, as release
4.0 did, with the stress run's logic. The workload's logic draws 0.09 mW more,
which gives 68.95 mW on the same terms. The chip's
budget can take the stress figure for sustained traffic, the idle figure for a
block that is enabled and waiting, and the bound as the most the macros can
draw. All figures are at TT, and the macro figures rest on the kit's
typical-only models.

.. include:: traffic_power.rst


Clocks and timing
=================

The three clocks are asynchronous to one another, and the chip needs no
relation between them. For balancing at the spine, the chip should take the
core clock's mean arrival at each corner as the block's insertion delay, since
the port budgets count from it. The specification caps the core insertion
delay so that the block can be balanced with the others on the spine.

.. include:: integration_figures.rst
   :start-after: .. clocks
   :end-before: .. end of clocks

Port budgets count from the mean clock arrival at the block's registers. In the
hand-off constraints each budget is written as a number against a reference
pin, the register whose arrival is nearest the mean at every corner, so the
constraints need no helper script. The chip must deliver inputs and take
outputs within these outside delays.

.. include:: integration_figures.rst
   :start-after: .. budgets
   :end-before: .. end of budgets

In shift mode ``scan_en`` is timed, not held at a constant. The hand-off
constraints give it the scan budget of 0 to 4.5 ns on the core clock, and its
paths into the trace and ring registers are timed against their own clock's
edge, since the three clocks shift in phase. The chip should
time it the same way. Note that holding ``scan_en`` at 1 by case analysis
also stops the timer at every kit clock gate (``ICGx1``), whose arcs carry a
``when`` condition on the test enable, so that 17,159 endpoints go untimed.

The block's own slack from the sign-off run:

.. include:: integration_figures.rst
   :start-after: .. slack
   :end-before: .. end of slack


Resets
======

Each domain has its own active-low reset pin, which the block synchronizes in
its own clock domain, so the pins need no timing at the chip level beyond their
lengths and one rule of order. Each must be held low, with its clock running,
for at least its least length below. We recommend the tested length, which the
testbench applies alone and overlapping; ``resets_together`` also runs at the
least lengths.

At power-up and on every return from scan shift, ``rst_ring_n`` must have been
low for at least 21 ns, with ``clk_ring`` running, before ``rst_core_n`` rises.
Until the ring's reset has been sampled twice, nothing in the ring domain is
defined, and a core side that left its reset earlier could take the ring
side's power-up values for a configuration transfer. A chip power-on reset
that drives all three pins low together and keeps the core pin low for its
tested 26 ns meets the rule. After that the resets are independent and can be
asserted and released in any order, alone or overlapping. The specification
gives the derivation and the behaviour of each reset alone.

.. include:: integration_figures.rst
   :start-after: .. resets
   :end-before: .. end of resets

After a ring reset the checker stays disabled until the ring writes
``CONTROL.enable`` again, and after a trace or core reset ``trace_ready`` stays
low until the FIFO's reset handshake has completed.


Scan
====

The block has eight chains, stitched after placement, that never mix clocks,
so no lockup latch is needed. Shift runs on all three clocks with ``scan_en``
high, which also opens every clock gate. The tester must drive the three
clocks from one waveform, in phase at the pins, and ``scan_en`` within 0 to
4.5 ns of their edges, its budget on the core clock.
Capture must pulse one clock at a time, because the first stages of the
crossings have no hold check between clocks. Every scan flop has only an
inverting output, so each link of a chain inverts the shifted bit.

.. include:: integration_figures.rst
   :start-after: .. scan
   :end-before: .. end of scan


Ring node and registers
=======================

``ring_node_id`` is a six-bit strap that gives the copy its ring address. It
must be tied to a constant on the chip, a different one for each copy, and
must never change while the ring runs. Its paths are bounded rather than
timed. The ring frame format, the registers and their fields, access and reset
values are in *Marlow-MCC Interface* (Registers), which is the one source of the
register map. ``make handoff`` also writes the map as a plain list of fields,
``marlow_mcc_registers.csv``, for register tools. The testbench's ``ring``
run reaches every register, field, reset value and access of the map, which
``make register-map-check`` confirms.


SRAM models
===========

The kit's SRAMs (``fakeregfile_128x64``, ``fakeram7_2048x39`` and
``fakeram_256x64``) have a typical timing view only and no layout. Sign-off
times them at every corner from that view with twice the usual derate, and
takes their power at the specification's fixed figures. Every figure that
rests on them is an estimate: slack on paths through a macro, the power, and
the static drop. In the GDS the macros are empty cells, so their layout must
be filled by the chip's GDS merge.


Hand-off views
==============

``make handoff`` builds every view from the routed database into
``build/handoff/``, and ``make handoff-check`` reads each one back. None of
them is committed, because each is rebuilt from the repository.

===============================  ============================================================
File                             Content
===============================  ============================================================
``marlow_mcc.gds``               layout, cells merged (the SRAMs are empty cells)
``marlow_mcc.lef``               abstract with pins, obstructions and the reserved M7 tracks open
``marlow_mcc_slow.lib``          timing view at the slow corner (SS, 0.63 V, 100 C)
``marlow_mcc_typical.lib``       timing view at the typical corner
``marlow_mcc_fast.lib``          timing view at the fast corner
``marlow_mcc.v``                 final netlist, scan stitched
``marlow_mcc.spef``              extracted parasitics
``marlow_mcc_func.sdc``          functional constraints, self-contained
``marlow_mcc_shift.sdc``         scan shift constraints, self-contained
``marlow_mcc_rules.rpt``         yield rules report from the routed database
``marlow_mcc_registers.csv``     ring register map as a list of fields
``marlow_mcc_scan_chains.txt``   every chain's flops in shift order, with the inversions from
                                 the scan input to each flop
``doc/``                         these notes, their figures and *Marlow-MCC Interface*
===============================  ============================================================

Each timing view is written in a session with only its own corner loaded,
from the functional constraints without their driving cells. A view written
with several corners loaded takes the slow clock-to-output at every corner and
hides hold misses at the chip level, and a driving cell on the clock port would
be counted into every arc.

The views' arcs already hold the block's on-chip variation derate (0.95 early,
1.05 late). The chip must therefore set the derate of the view's cell to 1.0,
as the Liberty read-back does, while its drivers keep the chip's own derate.

Each view is read back once by the tool that integration would use:

=========================  ===============================  ====================================================
View                       Read back by                     Compared with
=========================  ===============================  ====================================================
LEF abstract               the place-and-route tool         the DEF: size, every pin's direction, use, layer,
                                                            shapes and side, and no M7 obstruction on a
                                                            reserved track
netlist, SPEF and SDC      OpenROAD's timer, one session    the sign-off run's setup and hold slack of the
                           for each mode and corner         same layout
Liberty views              OpenROAD's timer, with the LEF   the port budgets, which every port must meet, and
                           and view as one cell             the flat slack of each budgeted port
GDS                        KLayout                          the DEF's die area and every pin shape and label
register map               ``scripts/register_map.py``      the ring run's answers
=========================  ===============================  ====================================================

The timing read-back allows for the sign-off run's own choice of reference
registers, one corner at a time, and the Liberty read-back for the
interpolation of the views' tables. A port may also read worse in a view than
flat by its reference register's early-to-late clock spread, because flat
timing credits the clock path that the port register shares with the
reference register, and a view cannot. The views are therefore safe, and
somewhat pessimistic on the output ports.
``tools/handoff.mk`` sets the tolerances, with its reasons.

Each check is also run once on a bad copy, which it must fail
(``make handoff-check-faults``): a LEF pin moved by two tracks, a functional
SDC with a core clock 20 ps shorter, a slow view with 50 ps more on every delay
of ``viol_valid``, a GDS pin moved by two tracks, and a register map with a
register that no run reaches.

Not read back: the Liberty views' power and leakage, the shift mode in the
Liberty views (which hold the functional mode only), the LEF's antenna data
(the abstract has none), and the function of the netlist, which sign-off
proves equal to the RTL. The GDS is compared with the DEF only at its outline
and pins; its full content is judged by sign-off's DRC and LVS. The rules
report is copied as sign-off's own scripts wrote it.
