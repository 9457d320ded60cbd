Release 2.1
===========

Release 2.1 is release 2.0 with one fix made in metal alone: a resume flag, so that halt written 0 and
back to 1 within one configuration round trip is never lost. The base layers are release 2.0's cell for
cell. This record gives the edit, its timing against release 2.0 and the sign-off runs.

The fix
-------

The patch ``eco/release21_resume.patch`` adds ``resume_waiting`` on the ring side, set by every CONTROL
write that takes halt from 1 to 0 and moved into bit 4 of the configuration word at a launch edge, and
``cfg_capture[4]`` and ``cfg_resume`` on the core side, where ``cfg_resume`` clears ``core_halted`` in
A+1 with halt still armed. ``ID`` steps to revision 2. HEAD's RTL stays release 2.0's. The metal-only
trial of record 021 (its register clone) left HEAD and stays at e1bf911.

The edit (``eco/release21_edits.tcl``, ``make release21``) reads release 2.0's nets that already carry
``!control_write``, the launch and hold terms of ``cfg_word`` and the transfer selects, and builds the
rest from 14 spares: four flops (two on ``clk_ring`` in group 03, two on ``clk_core`` in groups 03 and
06), a NOR2, four inverters, an OAI22, an AO22, an AOI22, a NOR2 and an OA21. The OA21 goes beside
``core_halted``'s old next-state logic in the pipeline control, 48 um south of the register, so that the
long wire stays on one driver. The first try took ``!cfg_launch`` and ``cfg_launch | ring_reset`` from
release 2.0's INVxp33 cells and put a second OAI22 in group 01, 30 um away: 15 slew violations up to
15.7 ps over the 320 ps limit. The fix makes its own inverters from the true terms and takes the AO22 of
group 03 for ``cfg_word[4]``.

::

  Pins rewired                     42
  Spare cells used                 16      (14, and the two revision twins)
  Nets routed again                29
  Cells added, removed, resized, moved 0
  Router violations                 0
  slew, capacitance, fanout         0

No setup or hold repair was needed, so no spare buffer was taken.

Timing against release 2.0
--------------------------

Sign-off of ``signoff/marlow_mcc_2_1.toml`` with ``--record`` in the working checkout (SIGNOFF PASS, 29
passed, lock compared):

=========================  ==============  ==============
Figure                     Release 2.0     Release 2.1
=========================  ==============  ==============
Setup, func, SS            +174.4 ps       +174.6 ps
Hold, func and shift, FF   +11.1 ps        +11.1 ps
Setup, shift, SS           +474.1 ps       +473.9 ps
clk_core skew              21.0 ps         21.0 ps
clk_core insertion SS/FF   285.5/175.4 ps  285.5/175.4 ps
Static IR drop             2.31%           2.31%
Power (workload)           69.68 mW        69.68 mW
Wire                       441,560 um      441,774 um
=========================  ==============  ==============

The worst paths are release 2.0's: setup in the functional mode from ``viol_ready`` into the log's skid
clock gate (+174.6 ps), in shift mode from ``ring_node_id[1]`` to ``u_ring_node.ring_out_data[26]``
under its 1.0 ns bound (+473.9 ps, 0.2 ps less than release 2.0), and hold at FF from
``core_state[10].state_last[1]`` to ``t_never_written`` (+11.1 ps) in both modes. The edit's own report
of paths through the rewired pins gives at least +31.1 ps of hold at the fast corner (``ring_in_data[2]``
into ``resume_waiting``) and at least +375.6 ps of setup at the slow corner.

Checks
------

- Sign-off: equivalence of the edited layout with the patched copy's synthesis, the RTL check, crossings
  (``spare_03_sdfhx1_0`` and ``spare_03_sdfhx1_2`` named in the configuration word's qualified crossing),
  frozen base layers, pins, pin order and outline against release 2.0's routed DEF, DRC, LVS, IR, every
  mode and corner. Goals: 2 cells added and 2 removed (the revision twins, as in record 021), none moved
  or resized, 29 nets routed again.
- Bench on the patched copy: every run passes, the ``ring`` run calls the resume cases; coverage 453 of
  453 lines and 157 of 157 branches; mutants 28 of 30 and 18 of 20, survivors 11, 23, 90 and 106 (release
  2.0's 105 renumbered). Both mutants drawn on the new logic were caught.
- Own scripts on release 2.1 in the working checkout, all passed: scan shift through all eight chains
  (2474 cycles), the four-state reset runs of the RTL and the synthesized netlist, rules report and its bad
  copy (trunks 97.7%, padding 33,417 of 33,417, reserved M7 tracks clear), clock report, spare report and
  its four bad copies, grid comparison against release 1.2, GDS comparison against release 2.0 and its bad
  copy, every bench run in four states, ``make release21-resume-case`` (3 s) and
  ``make release20-resume-weakness`` (release 2.0 stays halted, as it must).
- The spare report on release 2.1 notes that the ring node keeps 6 free ``clk_ring`` flops within 30 um,
  one short of the 7 that a fix of ECO 1's size takes. That bar holds for release 2.0 and is reported, not
  held, after a fix.
- GDS against release 2.0: every base layer equal, M1 to M6 and V1 to V5 changed (the table is in the
  integration notes).
- A fresh clone passed ``.ci/run`` with only PATH set: ci: 7 passed, 0 failed, in 12 minutes, the resume
  case on the patched copy among them.

Release run
-----------

A fresh clone of 912de5f, placed beside the project folder, ran ``env -i PATH=... make release`` with an
empty HOME and exited 0 after 67 minutes. Release 1.2's routed DEF rebuilt from a64a6de (MD5 4536df86),
release 2.0's at HEAD (95da6ace, checked before the edit) and release 2.1's by the metal-only stage
(0877766b, the same as in the working checkout). SIGNOFF PASS marlow_mcc, 31 passed, and SIGNOFF PASS
marlow_mcc_2_1, 30 passed, both under the release bars with the lock and the record compared. The own
scripts of both releases ran side by side and passed, among them both releases' hand-off read-backs (5 of
5, and 5 of 5 bad copies caught), the GDS comparison and the resume case on both RTLs.

Not run: ``make model`` and ``make check-sequence-wrap``.
