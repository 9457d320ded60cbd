===============================
Marlow-MCC Integration Notes
===============================

Marlow-MCC is hardened once as the flat block ``marlow_mcc`` and placed twice on
the trace-analysis chip, once for each coherence domain. Nothing in the block
depends on where it is placed or which copy it is. Each copy takes its ring
address from the ``ring_node_id`` straps, so the two copies differ only in how
those six pins are tied.


Hand-off views
==============

``make handoff`` builds every view from the routed database into
``build/handoff/``. None of them is committed, because each is rebuilt from the
repository.

===========================  ===============================================================
File                         Content
===========================  ===============================================================
``marlow_mcc.gds``           layout, macros merged (the register files have no layout in the kit)
``marlow_mcc.lef``           abstract with pins, obstructions and the reserved M7 tracks left open
``marlow_mcc_slow.lib``      timing view at the slow corner (SS, 0.63 V, 100 C)
``marlow_mcc_typical.lib``   timing view at the typical corner
``marlow_mcc_fast.lib``      timing view at the fast corner
``marlow_mcc.v``             final netlist, scan stitched
``marlow_mcc.spef``          extracted parasitics
``marlow_mcc.sdc``           functional constraints as timed after the clock tree
===========================  ===============================================================

Each timing view is written in a session with only its own corner loaded,
from constraints without the driving-cell lines, because a view written with
several corners loaded takes the slow clock-to-output at every corner and
hides hold misses at the chip level.

The ring register map, the port timing and every behaviour seen at the ports
are in *Marlow-MCC Interface*. The checking rules and the reset lengths are in
*Marlow-MCC Specification*.


Outline and pins
================

The die is 130.464 um wide and 194.670 um tall, with the core 1.08 um inside
it on every side. Signal pins sit on M4 on the east edge and on M5 on the
north and south edges.

=====================================================  ==========================
Pins                                                   Place
=====================================================  ==========================
``trace_*``, ``clk_trace``, ``rst_trace_n``            north edge
``viol_*``                                             east edge, lower part
``ring_*``, ``ring_node_id``, ``clk_ring``,            east edge, above the
``rst_ring_n``                                         violation stream
``clk_core``, ``rst_core_n``                           south edge, 2 to 6 um from
                                                       the south-west corner
``scan_en``, ``scan_in``, ``scan_out``                 south edge
``VDD``, ``VSS``                                       M9 straps
=====================================================  ==========================

The core clock enters at the south-west corner, where the chip's clock spine
lands. The violation and ring pins face the east neighbour, and the trace
pins face north towards the trace hub.


Routing over the block
======================

Signals inside the block use M2 to M7, and M8 and M9 carry power. Every fourth
M7 track (x = 0.208 + 0.256 k um from the die origin, for whole k) is
reserved for chip nets that cross the block. No wire, via, pin or obstruction
of the block touches one, and the abstract leaves them open. The block's
power straps on M9 are its supply pins, and the chip's grid connects to them
from above.


Clocks, resets and timing budgets
=================================

The three clocks are asynchronous to one another, and the chip needs no
relation between them. Each reset pin is asynchronous and synchronized inside
the block, so it needs no timing at the chip level beyond its minimum length.

=================  ==========  ===============================================
Clock              Period      Port budget (outside the block)
=================  ==========  ===============================================
``clk_core``       1.111 ns    violation stream 450 ps in and out
``clk_trace``      1.6 ns      trace stream 700 ps in and out
``clk_ring``       10 ns       ring 4.5 ns in and out
=================  ==========  ===============================================

Port budgets count from the mean clock arrival at the block's registers. The
core tree's insertion delay is held to 350 ps so that the chip can balance the
block with the others on the spine. The figures measured on the routed block
are in the README's results table.


Power
=====

The block's static drop is held to 3% of the supply on each rail, fed from its
own M9 straps, with the macro powers of the specification. The drop of the
chip's grid down to those straps adds to it, so the chip's budget for the
block's supply must leave the block its 3%.


Scan
====

The block has eight chains, stitched after placement: six on ``clk_core``
(``scan_in[5:0]``, ``scan_out[5:0]``), one on ``clk_trace`` (``[6]``) and one on
``clk_ring`` (``[7]``). No chain mixes clocks, so no lockup latch is needed.
Every scan flop has only an inverting output, so each link of a chain inverts,
and the number of inversions along each chain is odd or even by its length.
Shift runs at 100 MHz on all three clocks with ``scan_en`` high, which also
opens every clock gate.
