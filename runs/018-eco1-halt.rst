ECO 1: halt on the first violation
==================================

Release 1.2 adds ``CONTROL.halt`` and ``STATUS.core_halted``: with halt set, the first violation
record stops the checker taking trace records, so the FIFO fills and ``trace_ready`` falls until the
host clears halt or restarts. The block was already released (1.1) and placed on the chip, so the
change is an ECO. The RTL, flow scripts and database of release 1.1 stay as they were, and make still
rebuilds the release's routed DEF (MD5 2d182672). The RTL and testbench change is
``eco/eco1_halt.patch``, which make applies to a copy in ``build/eco1/src``, and the layout change is
``flow/eco1_edit.tcl`` on the released ``final.odb``. The ECO has its own sign-off configuration,
``signoff/marlow_mcc_eco1.toml``, with the same locked limits and a ``[frozen]`` table.

The edit
--------

Synthesis of the patched copy (release script and settings) has seven registers more than the
release's and no other difference in register names. We wrote the edit by hand rather than copying
synthesis cones, because the ring answer bits' cones are large and their old gates would have stayed
behind dead. Each new bit whose RTL has a twin (``cfg_word[3]`` beside bit 0, ``cfg_capture[3]``
beside bit 0, ``control_halt`` beside mode, ``cfg_halt`` beside enable, bit 290 of the snapshot and
shadow beside bit 288) gets a copy of its twin's next-state gate with its own nets. The halted state
takes three gates and the pipeline's clear, the pop's second enable inverter takes an AND with the
halted state, and ring_out_data bits 2 and 4 OR in the CONTROL and STATUS answers from the release's
own frame decode. The first trial tapped the core reset synchronizer's output directly, which cost the
``viol_valid`` path 50 ps (65.2 ps of setup); inputs from wide buffer trees now come from the tree's
cheapest end, and new cells go to the nearest bin under 40% cell area, which took the router from 152
violations in the dense ring node to none. From ``build/eco1/flow/eco1_edit.rpt``::

   Cells added                    23
   Pins rewired                    5
   Nets routed again              59
   Router violations               0
   Antenna violations              0
   rewired  rebuffer4737/A net4736 -> eco1_pop_enable
   rewired  u_ring_node.ring_out_data\[2\]$_DFF_P_/D _27857_ -> eco1_ring_out_data_2_d
   rewired  u_ring_node.ring_out_data\[4\]$_DFF_P_/D net9937 -> eco1_ring_out_data_4_d
   rewired  u_ring_node.shadow\[162\]$_DFF_P_/SI _11592_ -> eco1_u_ring_node_shadow_290__qn
   rewired  u_ring_node.u_core_side.cfg_capture\[1\]$_DFFE_PP_/SI _01863_ -> eco1_u_ring_node_u_core_side_snapshot_word_290__qn

The seven registers are SDFH scan flops. The three ring-side ones join chain 7 after
``control_mode`` (390 to 393 flops), and the four core-side ones join chain 5 after
``cfg_capture[0]`` (1,932 to 1,936). ``shadow[290]`` and ``snapshot_word[290]`` are clocked from the
shadow and snapshot clock gates' leaf nets, the others from the leaf of their twin. The cells sit in
the ring node, north-east of the graph matrix between x 92 and 125 um and y 126 and 147 um, except the
violation term at (114.2, 100.7) between the V registers and the ring node; doc/layout.png marks them. The release's ECO
repair (``flow/eco.tcl``) then found nothing to change in either mode at either corner.

Timing
------

Sign-off of each block, from the ``make signoff --record`` run below, in ps:

=====================  ===========  ===========
Scene                  Release 1.1  ECO 1
=====================  ===========  ===========
func setup, SS         +115.4       +115.8
func hold, FF          +7.9         +7.9
shift setup, SS        +481.4       +333.0
shift hold, FF         +7.9         +7.9
=====================  ===========  ===========

Shift setup fell because its worst path is the 1.0 ns bound on the static ``ring_node_id`` strap
(ring_node_id[1] to ring_out_data[4], through the new AO21), which the 10 ns shift clocks leave as the
tightest. The worst paths through the added cells (``make eco1-report``) are, in the functional mode,
ring_node_id[1] to ring_out_data[2] under that bound, +315.0 ps at SS, cfg_enable through the pop gate
to the FIFO's read clock gate, +423.5 ps at SS on clk_core, and core_halted to snapshot_word[290],
+14.9 ps of hold at FF. Shift mode gives the same hold path and +9045.8 ps of setup on clk_core.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit 97b51d0, in the working checkout with
the release's layout already built, ran both configurations one after the other and the project's
scripts on each block, and wrote the ECO block's rows of ``runs/signoff.csv``::

   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS marlow_mcc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       4 of 4 items passed      (pins, pin order, outline, placement: 0 changes)
   PASS  equiv        6 of 6 items passed      (12166 registers, against the patched synthesis)
   goals: cells_added 23 (at most 250), cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 798

The sign-off counts 798 nets routed again where the edit destroyed 59, because the router moved the
wires of neighbours around the new pins. (Record 020 found why it moved so many: the edit had stored the
layer resistances and capacitances in the wrong units. With that fixed the count is 64.) On the ECO block the floorplan check, scan shift through all
8 chains, the four-state reset checks, the rules report and its bad copy, the clock report (core
insertion 282.8 ps SS, skew 21.1 ps), 12 of 12 testbench runs in four states, ``bench-starts`` 5 of 5,
``bench-minimum-resets`` 5 of 5, ``bench-power-order`` 4 legal of 4 and 4 late caught,
``handoff-check`` 5 passed (the register map 21 of 21 fields) and ``handoff-check-faults`` 5 of 5
passed. The same scripts passed on the released block, the register map as of release 1.1 (19 of 19
fields), except the ECO stage's fault check, which did not run, because make read its prerequisite
before the block folder was set; after the fix (679ee71) it passed alone on the released block.

Correction, from record 019: in this run the ECO block's rules report read the released block's DEF,
because the rules report's DEF was exported from the make above it, and the ECO hand-off copied a
rules report of the ECO DEF from an earlier run in the same checkout. The ECO block's rules figures
(padding, trunks, reserved tracks) therefore come from that earlier run on the same routed DEF (MD5
46801338), not from this one. The fix is commit af989a6; the release run of record 019 ran the report
on the ECO DEF.

The testbench of this run (97b51d0) was the first version of the patch. The directed cases for the
design review (069fc37) came after it and change only the ``ring`` and ``reset_crossing`` runs; the
release run of record 019 runs them.

Not done
--------

- The ECO stage's fault check runs on the released block only. On the ECO block's database the
  damaged copy itself came out of the router with 12 open nets (the released block's routes clean), so
  the check would judge the router's mishap and not ``flow/eco.tcl``, which both blocks share. The
  cause was not found.
- ``make check-mutants`` proves survivors 10 and 105 on the released RTL. The ECO's draw has the same
  four survivors (11, the old 10, and 23, 90, 105), but the proofs were not repeated on the patched
  copy, whose configuration word is 4 bits wide. ``make check-sequence-wrap`` and ``make model`` were
  not run on the patched copy either.
- The one-cycle pause from halt 0 is reached only by chance timing, and a one-cycle halt from a
  restart or from halt 0 is never seen in STATUS at the bench's clocks (see the specification's
  Verification section).
