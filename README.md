# Marlow-MCC

Marlow-MCC is the memory-consistency checker of the emulator's trace-analysis chip. It takes a live
trace of one emulated coherence domain of up to 16 cores as 128-bit records, one per core cycle,
builds the execution's order graph (program order, reads-from, coherence and from-read edges) over a
window of the last 73 events, and reports every cycle in it, under sequential consistency or TSO, as a
64-bit violation record. Configuration and counters ride the chip's register ring. The block is one
flat level, `marlow_mcc`, on ASAP7 at 900 MHz, with eight SRAM macros, and is placed twice on the chip.

<img src="doc/layout.png" width="240" alt="Routed layout of marlow_mcc">

The picture is release 2.1, drawn from its GDS by `make picture`: the eight macros as outlines over the
dimmed routing (the store table on the west edge, the FIFO and order-table register files beside it, the
log in the south-east corner), the graph matrix outlined in the south centre, a red spot for each of the
50 spare groups and a green ring for each of the 14 spare cells that release 2.1 uses, beside the ring
node and, for one OA21, in the pipeline control.

## Release 2.1

Release 2.1 is release 2.0 with one fix in metal alone, made on release 2.0's routed database from the
spare cells that 2.0 placed for it. In releases 1.2 and 2.0, halt written 0 and back to 1 within one
configuration round trip may never reach the core, and the checker then stays halted. Release 2.1 adds a
resume flag that travels with the configuration word, so every write that takes `CONTROL.halt` from 1
to 0 lets a halted checker go on once, with halt still armed (specification, Going on after a halt).
`ID` reads 0x4D43_0249 (revision 2). HEAD's RTL and testbench stay release 2.0's; the change is
`eco/release21_resume.patch`, applied by make to a copy, and `eco/release21_edits.tcl` is the metal edit
(`make release21`). Before the edit starts, make checks that release 2.0's routed DEF, rebuilt at HEAD,
still has MD5 95da6ace.

The edit takes 14 spares (four scan flops, two on each clock, and ten gates) and the two revision twins,
rewires 42 pins and routes 29 nets again, with no cell added, moved, removed or resized and no repair
needed. Only M1 to M6 and V1 to V5 change; every base layer equals release 2.0's (`make gds-compare`).
The LEF keeps its size and pins, and only its obstructions follow the new routing. Record 022 gives the
edit and its timing.

Release 2.1's figures come from commit 912de5f in the working checkout (record 022): SIGNOFF PASS for
`signoff/marlow_mcc_2_1.toml` with `--record` (29 passed, the lock compared, frozen base layers, pins,
pin order and outline against release 2.0's routed DEF), and every own script on release 2.1 passed, the
resume case on the patched copy and its failure on release 2.0's RTL among them. A fresh clone of
a749f25 passed `.ci/run` with only PATH set (ci: 7 passed, 0 failed, 12 minutes).

Release 2.1 is commit 912de5f. A fresh clone of it beside the project folder ran `make release` with only
PATH set and exited 0 in 67 minutes: release 1.2's and release 2.0's routed DEFs rebuilt byte for byte
(MD5 4536df86, 95da6ace), release 2.1 built by the metal-only stage (routed DEF MD5 0877766b, the same as
in the working checkout), SIGNOFF PASS marlow_mcc (31 passed) and SIGNOFF PASS marlow_mcc_2_1 (30 passed)
under the release bars with the lock and the record compared, and every own script of both releases
passed (record 022).

## Release 2.0

Release 2.0 is the base for tape-out. It has the function of release 1.2, with halt on the first
violation now in the RTL, and is laid out anew in release 1.2's slot on the chip: the same die, core,
pins, pin order and power grid, with new placement, clock trees and routing. Its base layers carry 538
spare cells, so that the next fix needs only metal, and `ID` gains a revision field (bits 11:8, 1 in
release 2.0, 0 in releases 1.0 to 1.2) whose bits a metal-only release can step. Its metal-only ECO stage was tried once on this layout
(record 021, at e1bf911) and then made release 2.1.

Spares: 50 groups of 538 cells (72 scan flops, 132 NAND2, 66 NOR2, 66 inverters, 25 each of AOI22,
OAI22, AO21 and OA21, 16 AO22, 16 buffers, 66 tie cells and the four revision twins); every standard cell
within 18.3 um of a group; room for a fix of ECO 1's size within 30 um of the ring node, the pipeline
control and the log (`make spare-report`). Placed cells: 52,758, or 52,220 without the spares.

Release 2.0 is commit e1bf911 (record 021). A fresh clone of it ran `make release` with only PATH set:
release 1.2's routed DEF rebuilt from its commit byte for byte (MD5 4536df86), release 2.0 built from RTL
to GDS (routed DEF MD5 95da6ace, the same as in the working checkout), SIGNOFF PASS for
`signoff/marlow_mcc.toml` under the release bars (30 passed, the frozen outline, pins and pin order and
the recorded figures among them), and every project script passed: the floorplan and scan targets, the
scan shift, the four-state reset runs, every testbench run in four states, the start, minimum-length and
power-order runs, the rules and clock reports, the spare report and the grid comparison with their bad
copies, the ECO stage's fault check and the read-back of every hand-off view. The run took 83 minutes and
exited 0. A second fresh clone passed the landing check, `.ci/run` with only PATH set (ci: 6 passed, 0
failed, 17 minutes). Not part of the release run, and run in the working checkout (record 021): the
metal-only trial and its sign-off, and `make check-sequence-wrap` (88 minutes). `make model` was not run,
because its models read no RTL. Both clones lay outside the folder that holds the locked limits, so their
runs listed the lock check as not applicable; it passed in the working checkout's sign-off.

Releases 1.1 and 1.2 are commits 19eaf12 and a64a6de. Each builds from its own checkout
(`git worktree add ../r12 a64a6de && make -C ../r12 release` for 1.2, whose `make handoff` builds its
views), and `make release12-def` here rebuilds release 1.2's routed DEF from its commit and checks it
byte for byte (MD5 4536df86), which release 2.0's sign-off takes as the start of its frozen outline and
pins.

## Targets and results

The release 2.0 column gives the sign-off of record 021 (routed DEF MD5 95da6ace), the release 2.1 column
that of record 022 at commit 912de5f, both with the project's own scripts.

| Target | Required | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | +174.4 ps | +174.6 ps | sign-off slack |
| Trace and ring clocks | 625 MHz, 100 MHz | met in both modes | met in both modes | sign-off slack |
| Hold, every mode and corner | 8 ps uncertainty, FF too | +11.1 ps | +11.1 ps | sign-off slack |
| Scan shift mode | 100 MHz on every clock | +474.1 ps, +11.1 ps | +473.9 ps, +11.1 ps | sign-off slack |
| Throughput | 1 event per core cycle | 1.000 | 1.000 | testbench `workload` |
| FIFO head to violation record | at most 11 core cycles | 8 | 8 | testbench `workload` |
| Events checked after the halting one | a fixed bound | at most 7, 7 from a full FIFO | the same | testbench, specification |
| Core clock insertion delay | at most 350 ps | 285.5 ps (SS), 175.4 ps (FF) | 285.5 ps (SS), 175.4 ps (FF) | clock report |
| Core clock skew | within 80 ps | 21.0 ps | 21.0 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 1.6% | the same cells | floorplan check |
| Outline | about 2:3, long side vertical, 48% start | the same core, 47.94% | the same core | floorplan check |
| Die area | at most 26,500 um2 | 25,743 um2 (131.3 x 196.0 um) | the same | sign-off goals |
| Outline, pins, pin order | those of release 1.2 | unchanged against 1.2 | unchanged against 2.0 | sign-off frozen |
| Power grid | that of release 1.2 | unchanged, 150,320 lines | unchanged | `make grid-compare` |
| Placed cells | about 50,000 | 52,220, and 538 spares | the same cells, 14 spares used | sign-off placement |
| Spare cells | 400 to 600, a group within 20 um | 538 in 50 groups, 18.3 um | 14 used, 520 free, 4 revision twins | `make spare-report` |
| Static IR drop | 3% per rail | 2.31% (16.2 mV) | 2.31% | sign-off ir |
| Clock trunks on M6 and M7 | at least 90% | 97.7% | 97.7% | rules report |
| Padding on 4+ signal-pin cells | every listed cell | 33,417 of 33,417, spares included | 33,417 of 33,417 | rules report |
| Reserved M7 tracks | no block shape | none | none | rules report |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals | the same | sign-off routing |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

Release 2.0 draws 69.68 mW in the workload run (release 1.2: 68.90 mW), with 441,560 um of wire
(390,993 um); release 2.1 draws 69.68 mW with 441,774 um. Record 021 measures what the spares cost against the same flow without them: 0.24 mW,
11,000 um of wire, 0.4 points of global-route usage and 16.6 ps of setup slack at SS.

## What is closed and what is open

Closed for release 2.1 (record 022, working checkout): SIGNOFF PASS marlow_mcc_2_1 with every locked
limit and goal, frozen base layers, pins, pin order and outline against release 2.0, no slack given away
against release 2.0 in the functional mode (shift setup is 0.2 ps lower, +473.9 ps), and every own script
on release 2.1, with the directed resume case passing on the patched copy and failing on release 2.0's
RTL. The review of the fix plan (R24 to R47 in `doc/design_review.rst`) found three errors in the plan,
which were fixed in the text and the edit before it was final.

Open for release 2.1: the fix leaves halt off at the core for one launch period
(about 27 core cycles) when a launch falls between the writes of 0 and 1, and a resume releases any halt
that forms before it acts, both stated in the specification. Not simulated: two resumes or several falls
before one launch, a resume with enable at 0, a flush around a resume, and `STATUS` during the resume
trials. After the fix the ring node keeps 6 free `clk_ring` flops within 30 um, one short of a fix of
ECO 1's size, which the spare report notes. Test patterns must be generated again for release 2.1.

Closed for release 2.0: it passes its sign-off (SIGNOFF PASS, 30 passed in the working checkout with
`--record`, record 021), with its outline, pins and pin order frozen against release 1.2's routed DEF,
which make rebuilds from its commit byte for byte, and the power grid equal to release 1.2's. The
project's own scripts pass: the floorplan and scan targets, the scan shift through all eight chains, the
four-state reset runs of the RTL and the synthesized netlist, every testbench run in four states, the
reset runs from chosen two-state starts, at the minimum lengths and in both power-up orders, the rules
and clock reports, the spare report and the grid comparison with their bad copies, the ECO stage's
fault check, and the read-back of every hand-off view and of the register map. The metal-only trial
at e1bf911 passed its own sign-off (SIGNOFF PASS marlow_mcc_metal1, 29 passed). `signoff/pending` is
empty.

The review of the spare plan (R1 to R23 in `doc/design_review.rst`) found six errors, in the text, the
flow and the report, which were fixed before the layout was final; the specification answers the rest.
The two halt gaps of release 1.2 are closed: the `ring` run aims records at the cycles around a
restart's and a halt-0 transfer's apply cycle and checks the pause against the specification's timeline.

Open, and written down in the specification and the run records:
- One mutant of the sign-off draw is neither caught nor proved: slot 44's record written while stage E
  is empty (23). The specification argues that no input shows it, and its equivalence proof ended twice
  without an answer. Of the other three survivors of the draw, two (11 and 105) are proved equal by
  `make check-mutants` and one (90) is caught only by `make check-sequence-wrap` (on release 2.0's RTL
  in record 021), which the sign-off's 40-second bench limit leaves out, so the draw still counts it as
  a survivor.
- At power-up and after scan shift, `rst_ring_n` must have been low for 21 ns before `rst_core_n`
  rises. The block cannot guard against a later ring reset, and the four-state runs cannot see a
  breach of this rule, which only two-state starts show (`make bench-power-order`).
- The kit has no DRC deck beyond the flow's: the sign-off DRC runs on 56 of 280 windows a draw, and
  markers in 14 rules that stock blocks break too are not judged. The fake SRAMs have no layout, so LVS
  takes them as their LEF pins, and their timing and power are typical-only estimates.
- The power grid puts M8 straps over the macros only, and feeds the rows from M9 through stacked vias,
  because M8 straps over the rows cut the other net's rails from their stacks.
- The flow's own shift-mode timing reads the kit's clock gates as they are, so its repair skips the
  registers behind them with `scan_en` high. Sign-off and the hand-off check time them, and pass.
- A one-cycle halt from a restart or from halt 0 never shows in `STATUS`: no snapshot can be launched
  in the cycles that it lasts, whatever the phase of the clocks, as the specification now shows, and
  the `ring` run checks that `STATUS` never shows it. That a snapshot launched in the cycle before a
  transfer's apply cycle shows a state from two cycles earlier is argued and not simulated, since the
  bench's phases never gave that case.
- In releases 1.2 and 2.0, halt written 0 and back to 1 within one configuration round trip may never
  reach the core (`make release20-resume-weakness` shows the checker staying halted), so the host of
  those releases must keep the order that the specification gives. Release 2.1 removes this rule.
- The spare plan's targets hold for one fix at a time near each unit, since a group can count for more
  than one unit; over the graph matrix only small groups lie near, and the matrix's closure path is not
  a metal-fix target. Unused spare gates cannot be tested. In release 2.1, as in the metal-only trial, the sign-off counts the
  two revision twins that take over bits 0 and 1 as added cells and the tie cells that they replace as
  removed, although the base layers do not change, so its goals allow two of each.
- Smaller weaknesses: from one two-state start (seed 16) the log's skid assertion fires at the first
  core edge, before reset has acted, so `bench-starts` uses other seeds; the `ring` run's first-cycle
  STATUS check assumes the tested ring reset length, so only `resets_together` runs at the minimum
  lengths; the presence handshake's reliance on the core reset length is argued, not simulated; the
  ECO stage does not bound the SLVT share of the cells it adds; and the Liberty views read up to 22 ps
  worse than flat timing on output ports, because a view cannot credit the shared clock path.

The RTL is frozen at commit 09b2999 for release 2.0. Release 2.1 carries its change as a patch in
`eco/`, applied by make to a copy.

## Using it

```
make ci          # the landing check: sign-off function checks, flow to placement, equivalence, early checks
make model       # the Murphi models at windows of 4 and 3 (outside CI)
make signoff     # release 1.2's routed DEF from its commit, release 2.0 from RTL to GDS, release 2.1 from 2.0 by
                 # the metal-only stage, both releases' views, sign-off and own scripts side by side
make release     # the same under the release bars
make spare-report spare-report-faults    # the spare inventory of the routed DEF, and its bad copies
make gds release21-signoff              # release 2.1 from release 2.0: patched copy, metal edit, GDS, sign-off
make release21-resume-case release20-resume-weakness   # the resume case on 2.1's copy, and on 2.0's RTL (must fail)
make gds-compare gds-compare-fault       # release 2.1's GDS against release 2.0's, layer by layer
make handoff     # the release 2.1 views in build/handoff/
make handoff-check integration-figures   # read the views back, and regenerate doc/integration_figures.rst
make check-mutants                       # the equivalence proofs of the surviving mutants
make check-sequence-wrap                 # 2^30 records on the RTL and on survivor 90 (about 76 minutes)
```

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a folder elsewhere.
The hand-off views are rebuilt by `make handoff` from committed files and are never committed;
`doc/integration.rst` says what integration takes and what was read back.

The project needs the installed sign-off command `signoff`, which judges release 2.0 against
`signoff/marlow_mcc.toml`, release 2.1 against `signoff/marlow_mcc_2_1.toml`, and both
against the specification's limits in `signoff/marlow_mcc.limits.toml`; `git` and `patch`; OpenROAD,
Verilator, KLayout and rumur (Debian's package, for `make model`); the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`; and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` names with their versions.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and behavioural models of the three SRAM types in `rtl/models/` |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, litmus cases and the surviving mutants as patches |
| `model/` | Murphi models of the checking rules and the order-table pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, routing, ECO, finishing, hand-off and report scripts |
| `eco/` | release 2.1: the patch of the RTL and testbench, its design file and its metal edits |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/faults/` | own checks and the bad inputs that show them failing |
| `signoff/` | sign-off configuration, limits and the project's pending list |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
