Release 2.0
===========

Release 2.0 is the next base for tape-out: release 1.2's function with halt in the RTL, laid out anew in
release 1.2's slot on the chip, with spare cells in its base layers, a revision field in ``ID`` and a
metal-only ECO stage tried once on it. This record gives how the layout was closed, what the spares and
the revision field cost against release 1.2, the metal-only trial, and the sign-off and release runs.

Source
------

ECO 1's patch is now the RTL and testbench (09b2999, 6ea3186), and ``ID`` bits 11:8 carry the revision,
each bit from a kit tie cell of its own behind ``rtl/revision_tie.sv``. ECO 1's patched copy, edit and
configuration left HEAD and stay at a64a6de. The testbench reads ``ID`` as block type, revision and
window, and closes the two halt gaps that release 1.2 left: the ring run aims records at the cycles
around the apply cycle of a restart and of a halt-0 transfer, checks the records against the
specification's timeline, and checks that ``STATUS`` never shows the one-cycle state, which the
specification now shows no snapshot can sample. Sign-off's function group: coverage 444 of 444 lines
and 154 of 154 branches, mutants 28 of 30 and 18 of 20 with the same four survivors as release 1.2,
renumbered 11, 23, 90 and 105. ``make check-mutants`` gives the four expected verdicts.

Outline, pins and grid
----------------------

The floorplan gives the core as release 1.0 sized it, 129.168 by 193.860 um, and ``flow/pin_places.tcl``,
generated from release 1.2's routed DEF, puts every pin where release 1.2 has it. In the first
layout the pin placer had placed the pins again from the new placement and moved some by up to 9 um;
with the fixed places sign-off's frozen check passes on pins, pin order and outline against release 1.2's routed DEF,
which make rebuilds from a64a6de (MD5 4536df86). The special wiring and supply pins equal release 1.2's
line for line (``make grid-compare``, 150,320 lines).

Closure
-------

The first layout with spares ended at +85.0 ps setup at SS and +7.7 ps hold at FF in the flow's own
timing, against release 1.2's sign-off +116.1 and +7.9 ps. The worst setup paths were the 32-bit event
counters, whose incrementer the new synthesis had built as a chain of about twenty RVT gates (870 ps),
and ``viol_ready`` into the log's clock gates; neither was repaired, because the flow's repair stopped at
its 40 ps margin. The setup margin of the tree and global-route repairs went to 130 ps and the hold
margin to 15 ps, which gave +158.2 ps and +12.0 ps (run try4). The sign-off then read +5.3 ps of shift
hold at FF from ``scan_in[7]`` into the ring chain's first flop, so the first flop's extra hold margin
went from 20 to 30 ps.

A review of the spare plan before the layout was final (``doc/design_review.rst``, R1 to R23) found six
errors. The ones that changed the layout: only 4 spare flops in the block were on ``clk_ring``, so each
ring-node group now carries two ``clk_ring`` flops and one ``clk_core`` flop and each FIFO group two
``clk_trace`` flops; three cover groups had been sited on a macro or in its halo and moved 11 to 15 um,
so sites near a macro move out across its edge; and the timing-driven placement had pulled groups up
to 40 um from their sites, so they are held there until legalization. The spare report now counts each
unit's spares as ECO 1 takes them when built from spare masters, and the ring node's flops by clock.

Cost of the spares and the revision field
-----------------------------------------

The same flow was run with the spare groups and revision twins left out (run nospare, in a measurement
copy of the flow folder), and timed and measured by sign-off. The revision field itself is four tie
cells in place of constants in the read mux.

==========================  ==============  ==============  ==============
Figure (sign-off)           Release 1.2     2.0, no spares  Release 2.0
==========================  ==============  ==============  ==============
Setup, func, SS             +116.1 ps       +191.0 ps       +174.4 ps
Setup, shift, SS            +358.1 ps       +482.4 ps       +474.1 ps
Hold, worst, FF             +7.9 ps         +10.5 ps        +11.1 ps
Placed cells                50,022          52,247          52,758 (538 spares)
Cell area                   7,884 um2       8,098 um2       8,211 um2
Wire length                 390,993 um      430,563 um      441,560 um
Global-route usage          16.00%          17.73%          18.12%
Tightest global-route cell  100%            86%             87%
Power (workload, TT)        68.90 mW        69.44 mW        69.68 mW
==========================  ==============  ==============  ==============

So the spares cost 0.24 mW, 11,000 um of wire (2.6%), 0.4 points of global-route usage and 16.6 ps of
setup at SS, none of which comes near a limit. Most of the change from release 1.2 comes from the new
layout, not the spares: without them the new synthesis, placed and routed again, has 10% more wire than
release 1.2, and the placed cells grow by about 2,200, from the new synthesis and the repair margin of 130 ps
that keeps release 1.2's slack, which this record does not separate. No global-route cell
overflows in any of the three.

Worst paths of release 2.0 at sign-off:

======  ======  ==========================================  ==================================  ==========
Mode    Check   Start                                       End                                 Slack (ps)
======  ======  ==========================================  ==================================  ==========
func    setup   ``viol_ready``                              log skid clock gate (second)        +174.4
func    setup   ``viol_ready``                              log skid clock gate (first)         +174.8
func    setup   ``viol_ready``                              log second-word clock gate          +181.5
func    hold    ``decode.core_state[10].state_last[1]``     ``decode.t_never_written``          +11.1
shift   setup   ``ring_node_id[1]``                         ``ring_node.ring_out_data[26]``     +474.1
shift   hold    ``decode.core_state[10].state_last[1]``     ``decode.t_never_written``          +11.1
======  ======  ==========================================  ==================================  ==========

The setup paths are the violation stream's ready into the log's clock gates, whose budget leaves 0.66 ns
of the period, as in release 1.2, where the same path was the worst at +116.1 ps.

Metal-only trial
----------------

``make metal1`` (``flow/metal_eco.tcl`` with ``eco/metal1_edits.tcl``) ran on release 2.0's final
database (MD5 893d0974): ``ID``'s revision from 1 to 2 by moving bits 0 and 1 onto their twin tie cells,
and ``u_ring_node.shadows_valid`` cloned into the ``clk_ring`` spare flop ``spare_03_sdfhx1_1``, which takes
three of its seven loads. 8 pins were rewired, 3 spares used and 6 nets routed again, and the component
lists of the two DEFs are byte for byte the same. The stage's own timing: func setup +169.4 ps at SS,
hold +12.4 ps at FF, shift setup +463.8 ps. Its first sign-off failed two checks. The goals read 2 cells added and 2 removed,
because the sign-off counts a cell as added when it gets its first connection and as removed when it loses
its last: the two revision twins and the tie cells that they replace. The frozen check, which compares
every cell, fill included, with its master and place, found no change, so the goals now allow two of each
with that reason. The record check had no row for the new configuration. Run again with ``--record``
(``make metal1-signoff``), it gave SIGNOFF PASS marlow_mcc_metal1, 29 passed: frozen (base layers, pins,
pin order and outline unchanged against release 2.0's routed DEF), equivalence with the patched copy's
synthesis (12,365 registers, the clone among them), routing, slack (setup +174.4 ps at SS, hold +11.1 ps
at FF, as release 2.0), bench and gate simulation expecting revision 2, DRC, LVS and IR drop. Nets routed
again: 6. The trial is not released, and its layout stays in ``build/metal1``.

Sign-off and release
--------------------

In the working checkout, ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS marlow_mcc, 30
passed, with ``runs/signoff.csv`` renewed (f9c48f4), and every own script passed: the floorplan check
(47.94%, SLVT 1.6%, chains of 1,952 to 1,962, 171 and 401 flops), scan shift through all eight chains,
the four-state reset runs, every testbench run in four states, the start, minimum-length and power-order
runs, the rules report (trunks 97.7%, padding on 33,417 of 33,417 cells, reserved tracks clear) and its
fault, the clock report (``clk_core`` insertion 285.5 ps at SS and 175.4 ps at FF, skew 21.0 ps), the
spare report and its two bad copies, the grid comparison and its moved strap, the ECO stage's fault
check, and the hand-off read-back (5 passed) with its five bad copies.

The release run: a fresh clone of e1bf911, ``env -i PATH=... make release`` with an empty HOME. Release
1.2's routed DEF rebuilt from a64a6de and matched its MD5 (4536df86). Release 2.0's routed DEF came out
as in the working checkout (MD5 95da6ace). Under the release bars: SIGNOFF PASS marlow_mcc, 30 passed,
record 24 of 24, lock not applicable in a clone outside the project's folder. Every own
script passed, as in the working checkout, and ``make release`` exited 0 after 83 minutes. The own
Verilator build of the testbench for the register-map read-back took 23 minutes of that, in one C++ file
of the grown testbench.
A second fresh clone ran ``.ci/run`` with only PATH set: ci: 6 passed, 0 failed, in 17 minutes.

==============================  ======================================
Sign-off figure (release run)   Release 2.0
==============================  ======================================
Setup, func, SS / FF            +174.4 / +396.5 ps
Setup, shift, SS / FF           +474.1 / +724.2 ps
Hold, both modes, FF / SS       +11.1 / +35.3 ps
``clk_core`` skew               21.0 ps
Static IR drop                  2.31% (16.2 mV)
Power                           69.68 mW
Placed cells                    52,758 (52,220 without spares)
==============================  ======================================

Not run for the release
-----------------------

``make model`` was not run: its models read no RTL and nothing in them changed.
``make check-sequence-wrap`` ran on release 2.0's RTL in the working checkout, outside the release run
(88 minutes): the RTL passes over 2^30 + 16 records, and survivor 90 is caught on the record of event
2^30, whose sequence bit 30 it loses. The sign-off's mutant draw still counts 90 as a survivor, because
its 40-second bench limit leaves the run out.
The measurement without spares (run nospare) ran sign-off's slack, power, routing and placement checks
only, from a copy of the flow folder whose two spare scripts do nothing; it is not part of the project.
