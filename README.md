# Marlow-MCC

Marlow-MCC is the memory-consistency checker of the emulator's trace-analysis chip. It takes a live
trace of one emulated coherence domain of up to 16 cores as 128-bit records, one per core cycle,
builds the execution's order graph (program order, reads-from, coherence and from-read edges) over a
window of the last 73 events, and reports every cycle in it, under sequential consistency or TSO, as a
64-bit violation record. Configuration and counters ride the chip's register ring. The block is one
flat level, `marlow_mcc`, on ASAP7 at 900 MHz, with eight SRAM macros, and is placed twice on the chip.

<img src="doc/layout.png" width="240" alt="Routed layout of marlow_mcc">

The picture is release 5.0, drawn from its GDS by `make picture`: the eight macros as outlines over the
dimmed routing (the store table on the west edge, the FIFO and order-table register files beside it, the
log on the east edge), the reach matrix held as an array in the south, a red spot for each of the 50
spare groups and a green spot for each of the 14 macro clock gates.

## Release 5.0

Release 5.0 gates each of the block's fourteen SRAM macro clock pins by the access that needs it, in
release 4.0's slot. Its function, outline, pin places and power grid are release 4.0's, every mask is
new, and `ID` reads 0x4D43_0549 (revision 5). In the kit's SRAM models a macro clock pin costs the same
energy on every edge, enabled or not, so release 4.0's macros took 57.49 of its 68.79 mW in the workload
run. Each macro clock pin now has its own `ICGx8DC` inside its SRAM wrapper (specification, Macro clock
gates):

- the order table's write ports by their way's write and its read ports by the lookup, the store table
  and the log by their accesses, and the FIFO's write ports on `clk_trace` by the staged write and its
  read ports by the pop;
- `scan_en` forces every gate on, so in shift mode the macros see every edge as before;
- the macros' own enables stay connected, so every access of release 4.0 happens at the same edge, which
  `make check-macro-access` holds every bench run to;
- the clock tree runs through the gates and balances the macro pins with the registers, and the clock
  report checks every gate's enable on the routed netlist.

The power was predicted from release 4.0's figures and the duty that the workload gives each pin (`make
macro-duty macro-prediction`): 40.14 mW of macros instead of 57.49, and a goal of at most 52.1 mW.
Release 5.0 measures 51.34 mW, and its macros 40.13 mW, within 0.01 mW of the prediction on every
instance. The figures rest on the kit's models: a compiled SRAM gates its own arrays by its enable, and
the gates would save it about 0.1 mW in this workload.

Two flow changes came with it. SLVT cells go back to LVT after the repair on the global routes only where
their paths keep 110 ps of setup, so the recovery no longer spends setup down to the repair margin. `FAx1` is kept
out of synthesis, because the kit times its sum output from its own carry output too, which made the
slow Liberty view read `trace_valid` 10.8 ps better than flat timing (record 025).

`make signoff` signs off HEAD's block under `signoff/marlow_mcc_compact.toml` with release 4.0's routed
DEF, which `make release40-def` rebuilds from becf9a8 byte for byte (MD5 dade2925), as the start of its
frozen pins and outline and of the grid comparison.

Release 5.0 is commit c15c950 (record 025; later commits change only documents). A fresh clone of it
beside the project folder ran `make release` with only PATH set and an empty HOME, and exited 0 in 53
minutes: release 4.0's routed DEF rebuilt from its commit byte for byte (MD5 dade2925), release 5.0
built from RTL to GDS (routed DEF MD5 8bda63c1, the same as in the working checkout), SIGNOFF PASS
marlow_mcc_compact under the release bars (31 passed, the lock and the record compared), and every own
script passed (`sign-off and own scripts: passed`). A second fresh clone passed the landing check,
`.ci/run` with only PATH set (ci: 8 passed, 0 failed, 715 s). The synthesis, layout, simulation and
equivalence tools and the steps they run are listed in `tools/README.rst`.

## Targets of release 5.0

The release 5.0 column is the sign-off of record 025 (routed DEF MD5 8bda63c1, `make signoff` with
`--record` in the working checkout at 5406b1f); the release 4.0 column is record 024 at becf9a8. The
power goal is the prediction of the specification's Macro clock gates plus 0.5 mW; the other goals are
release 4.0's, each with its derivation in `signoff/marlow_mcc_compact.toml`.

| Target | Required | Release 4.0 | Release 5.0 | Source |
|---|---|---|---|---|
| Die area | at most 22,300 um2 | 22,084 um2 | 22,084 um2 | sign-off limits |
| Outline and pins | release 4.0's (5.0) | new, 3.0's edges and order | release 4.0's | sign-off frozen |
| Placed cells without spares | at most 50,800 | 48,915 (538 spares) | 48,947 (538 spares) | sign-off goals |
| Wire, spares included | at most 410,000 um | 383,968 um | 368,543 um | sign-off goals |
| Power, workload run | at most 52.1 mW (5.0), 69.3 mW (4.0) | 68.79 mW | 51.34 mW | sign-off goals |
| Macro power | predicted 40.14 mW | 57.49 mW | 40.13 mW | sign-off power |
| Setup, functional, SS | at least +80 ps | +124.3 ps | +143.4 ps | sign-off goals |
| Hold, FF, both modes | at least +5 ps | +9.4 ps | +10.0 ps | sign-off goals |
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | met | met | sign-off slack |
| Trace and ring clocks | 625 MHz, 100 MHz | met in both modes | met in both modes | sign-off slack |
| Scan shift mode | 100 MHz on every clock | +431.7 ps, +9.4 ps | +440.6 ps, +10.0 ps | sign-off slack |
| Throughput | 1 event per core cycle | 1.000 | 1.000 | testbench `workload` |
| FIFO head to violation record | at most 11 core cycles | 8 | 8 | testbench `workload` |
| Core clock insertion delay | at most 350 ps | 275.9 ps (SS), 168.4 ps (FF) | 273.7 ps (SS), 165.9 ps (FF) | clock report |
| Core clock skew | within 80 ps | 22.9 ps | 27.5 ps | sign-off clocks |
| Slew at macro clock pins | at most 60 ps | not reported | 30.9 ps at worst | clock report |
| Macro accesses | release 4.0's, none added or lost | all clocked | 0 added, 0 lost in 12 runs | `make check-macro-access` |
| SLVT share | at most 28% of cells | 0.6% routed | 1.1% routed | floorplan check |
| Spare cells | about 538 in 50 groups, a group within 20 um | 538 in 50 groups, 15.8 um | 538 in 50 groups, 17.4 um | `make spare-report` |
| Static IR drop | 3% per rail | 2.31% | 1.73% | sign-off ir |
| Power grid | release 4.0's (5.0) | new | equal | `make grid-compare` |
| Clock trunks on M6 and M7 | at least 90% | 97.2% | 97.0% | rules report |
| Padding on 4+ signal-pin cells | every listed cell | 33,410 of 33,410 | 33,251 of 33,251 | rules report |
| Reserved M7 tracks | no block shape | none | none | rules report |
| Global-route overflow | none | none, tightest cell 99% | none, tightest cell 95% | routing stage's report |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

Power by group against release 4.0 (sign-off, workload run): clock network 3.91 mW (3.97), registers
5.53 mW (5.53), combinational logic 1.78 mW (1.80), macros 40.13 mW (57.49).

## What is closed and what is open

Closed for release 5.0: SIGNOFF PASS marlow_mcc_compact with `--record` in the working checkout (30
passed, the lock compared, pins and outline frozen against release 4.0's routed DEF rebuilt from its
commit), the power goal of the prediction met (51.34 against 52.1 mW, macros within 0.01 mW of the
prediction on every instance), every other target of release 4.0 met, and every own script on release
5.0's database: the floorplan and scan targets on the placed and routed DEF, scan shift through all eight
chains, the four-state reset runs, every testbench run in four states, the start, minimum-length and
power-order runs, the resume case, the macro access check, the rules, clock and spare reports with their
bad copies, the grid comparison against release 4.0 with its bad copy, the ECO stage's fault check and
the read-back of every hand-off view with its bad copies. The open items of release 4.0 that this job
took are closed (record 025): the grid comparison is back in the sign-off, the SLVT recovery keeps a
floor and no longer sets the worst slack, `make check-mutants` ran on release 5.0's RTL and its proof log
shows `cfg_restart`, `make check-sequence-wrap` passed (survivor 90 caught over 2^30+16 records), and
`make model` passed (four runs, no error). The review of the macro clock gates (R73 to R80 in
`doc/design_review.rst`) found one error and four gaps, each answered with its covering check.
`signoff/pending` is empty.

Open:
- Test patterns must be generated again for release 5.0 from the hand-off's chain list
  (`marlow_mcc_scan_chains.txt`). No pattern generator is installed on the machine that built it, so
  release 5.0 is handed off without patterns.
- The reserved M7 tracks need the block's west edge on a period of the chip's pattern, since the die is
  475.45 periods wide; the outline is frozen, so this stays with the chip's floorplan (integration notes).
- The locked limits take both FIFO macros at the order table's 3 mW for the static drop, where the
  requirements give 2 mW each. That makes the drop check stricter, and sign-off adds the same 24.0 mW to
  every release's power figure, so no goal is loosened by it, but the limit does not state the
  requirements' figure (review R73).
- The Liberty views come from the router's timer and flat timing from OpenROAD's. Where the two read a
  cell's arcs differently (a tie cell in release 3.0, `FAx1` in release 5.0's first layout) a port can
  read better in a view than flat; the read-back catches it, and `FAx1` is now kept out.
- Survivor 24 of the sign-off draw (release 4.0's survivor 23, the slot-44 gate) is neither caught nor
  proved; its proof by hand ended again without an answer (1,355 s).
- Why synthesis gives the matrix logic about 1,200 more SLVT cells than in release 2.0 was not found; the
  recovery takes them back to LVT where their paths keep 110 ps.
- The hold repair margin of 12 ps is 0.2 ps short of the margin budget on release 5.0's layout (the
  lowest 1% of hold endpoints reads 4.6 ps worse in sign-off than in the flow, against 4.4 ps); sign-off's
  hold is +10.0 ps, and the next layout should repair hold to 13 ps.
- The macro gates' own power was predicted at 0.108 mW and measures 0.039 mW, because the tree builder's
  buffer after each gate drives the macro pin; that buffer's power is in the clock network's figure.

## Release 4.0

Release 4.0 was the next all-layer base, in the chip's smaller slot: the same 2:3 shape at 56% starting
utilization instead of 48%, a die of 121.716 by 181.440 um (22,084 um2, 14% less than release 3.0's
25,743). Its function is release 3.0's, and `ID` reads 0x4D43_0449 (revision 4). Every pin keeps release
3.0's edge and its order along that edge. The floorplan is designed again for the new outline (record
024, specification, Compact outline):

- the reach matrix takes three placement rows per column instead of four (0.81 um), so it is 58.9 um tall
  and release 3.0's three-high register-file stacks fit over it; this is what recovered the wire
  (383,968 um against 412,373 for the baseline in the new outline);
- the log moves up the east edge to sit just above the matrix, the violation pins just above the log, the
  ring pins above them, and the trace pins over the channel between the register-file columns;
- the power grid keeps its recipe on the narrower core, and the spare groups are sited anew;
- SLVT cells that no path needs go back to LVT after the repair on the global routes, so the routed
  block has 301 SLVT cells (0.6%).

Its sign-off froze the pin order against release 3.0's routed DEF, which `make release30-def` rebuilds
from af490a5 byte for byte (MD5 ba8ad020), as `make release12-def`, `release20-def` and `release21-def`
rebuild the earlier releases.

Release 4.0 is commit becf9a8 (record 024; later commits change only documents). A fresh clone of it
beside the project folder ran `make release` with only PATH set and an empty HOME, and exited 0 in 59
minutes: release 3.0's routed DEF rebuilt from its commit byte for byte (MD5 ba8ad020), release 4.0 built
from RTL to GDS (routed DEF MD5 dade2925, the same as in the working checkout), SIGNOFF PASS
marlow_mcc_compact under the release bars (31 passed, the lock and the record compared), and every own
script passed (`sign-off and own scripts: passed`). A second fresh clone passed the landing check,
`.ci/run` with only PATH set (ci: 7 passed, 0 failed, 641 s).

Closed for release 4.0: SIGNOFF PASS marlow_mcc_compact with `--record` in the working checkout (30
passed, the lock compared, the pin order frozen against release 3.0's routed DEF rebuilt from its
commit), every target of release 3.0 met in the smaller die as a sign-off goal, and every own script on
release 4.0's database: the floorplan and scan targets on the placed and routed DEF, scan shift through
all eight chains, the four-state reset runs, every testbench run in four states, the start,
minimum-length and power-order runs, the resume case, the rules, clock and spare reports, the ECO stage's
fault check, the spare report's bad copies and the read-back of every hand-off view with its bad copies.
The open items of release 3.0 are closed (record 024): the Liberty read-back's cause was found and its
port tolerance is 2 ps again, the SLVT share's rise is explained and the cells that no path needs go back
to LVT, the margin budget now rests on three layouts, and `make check-mutants` and `make
check-sequence-wrap` ran on release 4.0's RTL with release 2.0's verdicts. The review of the compact
plan (R59 to R72 in `doc/design_review.rst`) found two errors, both fixed before the final layout.
`signoff/pending` was empty.

## Release 3.0

Release 3.0 (commit af490a5, record 023) was the all-layer base in release 1.2's slot, with release 2.1's
resume in the RTL and release 2.0's repair-margin cost recovered at its causes: the matrix held as an
array, a second global placement that is not timing-driven, scan chains stitched again by clock leaf,
synthesis path margins on the counters and clock-gate enables, and repair margins from an endpoint
budget. A fresh clone of it ran `make release` with only PATH set and an empty HOME and exited 0 in 65
minutes, with SIGNOFF PASS marlow_mcc under the release bars (31 passed). Its Liberty read-back then
allowed 3 ps per port; release 4.0 found the cause and went back to 2 ps.

Release 2.1 is release 2.0 with one fix in metal alone, made on release 2.0's routed database from the
spare cells that 2.0 placed for it. In releases 1.2 and 2.0, halt written 0 and back to 1 within one
configuration round trip may never reach the core, and the checker then stays halted. Release 2.1 adds a
resume flag that travels with the configuration word, so every write that takes `CONTROL.halt` from 1
to 0 lets a halted checker go on once, with halt still armed (specification, Going on after a halt).
`ID` reads 0x4D43_0249 (revision 2). At its commit the RTL and testbench were release 2.0's and the
change was `eco/release21_resume.patch`, applied by make to a copy, with `eco/release21_edits.tcl` as
the metal edit; both stay in `eco/` as the record of that fix. Release 3.0 has the patch in its RTL.

The edit takes 14 spares (four scan flops, two on each clock, and ten gates) and the two revision twins,
rewires 42 pins and routes 29 nets again, with no cell added, moved, removed or resized and no repair
needed. Only M1 to M6 and V1 to V5 change; every base layer equals release 2.0's (its GDS comparison at 912de5f).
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

Release 2.0 was the base for tape-out before release 3.0. It has the function of release 1.2, with halt on the first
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

## Open items from earlier releases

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
  reach the core (at 912de5f, `make release20-resume-weakness` showed the checker staying halted), so the host of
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

The RTL was frozen at commit 09b2999 for release 2.0, and release 2.1 carried its change as a patch.
Release 3.0's RTL is frozen at commit 0eae696 (release 2.1's patch folded in at b0fe9a4, revision 3).
Release 4.0's RTL was frozen at commit 89a348b, which changes only the revision to 4. Release 5.0's RTL
is frozen at commit 1a2caed (the macro clock gates and revision 5); nothing in `rtl/` changed after it.

## Using it

```
make ci          # the landing check: sign-off function checks, flow to placement, equivalence, early checks,
                 # the macro access check
make model       # the Murphi models at windows of 4 and 3 (outside CI)
make signoff     # release 4.0's routed DEF from its commit, release 5.0 from RTL to GDS, its views, the
                 # sign-off and every own script
make release     # the same under the release bars
make resume-case                         # the halt and resume case in four states (also in CI)
make spare-report spare-report-faults    # the spare inventory of the routed DEF, and its bad copies
make margin-budget                       # the flow's final timing against sign-off's, endpoint by endpoint
make release20-def release21-def release30-def release40-def   # releases 2.0 to 4.0 rebuilt from their
                                                               # commits, checked by MD5
make macro-duty macro-prediction         # the macro clock pins' enable duty in the workload, and the power
                                         # predicted from it and from release 4.0's power run
make check-macro-access                  # every bench run: no macro access added or lost (also in CI)
make pin-places                          # the pin places of the compact outline, from release 3.0's DEF
make picture                             # doc/layout.png from the routed GDS
make handoff     # the views in build/handoff/
make handoff-check integration-figures   # read the views back, and regenerate doc/integration_figures.rst
make check-mutants                       # the equivalence proofs of the surviving mutants
make check-sequence-wrap                 # 2^30 records on the RTL and on survivor 90 (about 76 minutes)
```

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a folder elsewhere.
The hand-off views are rebuilt by `make handoff` from committed files and are never committed;
`doc/integration.rst` says what integration takes and what was read back.

The project needs the installed sign-off command `signoff`, which judges the block against
`signoff/marlow_mcc_compact.toml` and the specification's limits of the compact slot in
`signoff/marlow_mcc_compact.limits.toml` (the first outline's are `signoff/marlow_mcc.limits.toml`); `git` and `patch`; OpenROAD,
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
| `eco/` | release 2.1's patch, design file and metal edits (kept as its record, not built here), and the spare trial's edits |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/faults/` | own checks and the bad inputs that show them failing |
| `signoff/` | sign-off configuration, limits and the project's pending list |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
