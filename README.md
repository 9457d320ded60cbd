# Marlow-MCC

Marlow-MCC is the memory-consistency checker of the emulator's trace-analysis chip. It takes a live
trace of one emulated coherence domain of up to 16 cores as 128-bit records, one per core cycle,
builds the execution's order graph (program order, reads-from, coherence and from-read edges) over a
window of the last 73 events, and reports every cycle in it, under sequential consistency or TSO, as a
64-bit violation record. Configuration and counters ride the chip's register ring. The block is one
flat level, `marlow_mcc`, on ASAP7 at 900 MHz, with eight SRAM macros, and is placed twice on the chip.

<img src="doc/layout.png" width="240" alt="Routed layout of marlow_mcc">

The picture is the ECO 1 block of record 020, drawn from its GDS: the eight macros as outlines over the
dimmed routing (the store table on the west edge, the FIFO and order-table register files beside it,
the log in the south-east corner), the graph matrix outlined in the south centre, and the 23 cells
that ECO 1 added as red spots in the ring node.

## Release 1.2

Release 1.2 adds halt on the first violation: with `CONTROL.halt` (bit 2) set, the first violation
record stops the checker taking trace records, so the trace stream backs up, and `STATUS.core_halted`
(bit 4) shows it. It is ECO 1 on the released layout: `eco/eco1_halt.patch` changes a copy of the RTL
and testbench, `flow/eco1_edit.tcl` adds 23 cells to the routed database of release 1.1, and
`signoff/marlow_mcc_eco1.toml` judges the result with the same limits and the release's pins, outline
and placement frozen (record 018).

Release 1.2 is commit a64a6de (record 020). A fresh clone of it ran `make release`, with only PATH set,
and exited 0 in 70 minutes: both routed DEFs rebuilt byte for byte (MD5 2d182672 for release 1.1,
4536df86 for the ECO block), SIGNOFF PASS for `signoff/marlow_mcc.toml` (29 passed) and for
`signoff/marlow_mcc_eco1.toml` (30 passed, frozen and goals among them) under the release bars, and
every project script passed on both blocks, the ECO stage's fault check included. Record 020 also fixed
the edit, which had stored the layer resistances and capacitances in the wrong units, so that the router
rewired 780 released nets around it; the ECO now changes the wires of 41 (the sign-off counts 64 nets
routed again, against 798 for the candidate of record 019). A second fresh clone passed the landing
check, `.ci/run` with only PATH set (ci: 7 passed, 0 failed, 13 minutes). Run on the patched copy
outside the release run: the formal mutant proofs of `make check-mutants` (`make eco1-check-mutants`,
all four verdicts as on release 1.1) and `make check-sequence-wrap` (the patched RTL passes 2^30 + 16
records, and survivor 90 is caught on the first record with bit 30 set), both in record 019 on the same
RTL. `make model` was not run again, because its models read no RTL and cover nothing that the ECO
changes.

## Release 1.1

Release 1.1 is commit 19eaf12 (record 017), with the RTL and layout of release 1.0 (commit 804a318,
record 015) and the checks of record 016. It stays buildable: make rebuilds its routed DEF byte for
byte (MD5 2d182672), `make signoff` judges it by `signoff/marlow_mcc.toml` beside the ECO block, and
`make handoff HANDOFF_BLOCK=1.1` builds its views.

## Targets and results

Both columns give the release run of record 020 at commit a64a6de, from a clean checkout: the release
1.1 column its sign-off of the released layout (routed DEF MD5 2d182672, the same figures as records
016 to 019), the release 1.2 column its sign-off of the ECO block (routed DEF MD5 4536df86), with the
project's own scripts on each layout.

| Target | Required | Release 1.1 | Release 1.2 (ECO 1) | Source |
|---|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup slack +115.4 ps | +116.1 ps | sign-off slack |
| Trace and ring clocks | 625 MHz, 100 MHz | met in both modes | met in both modes | sign-off slack |
| Hold, every mode and corner | 8 ps uncertainty, FF too | +7.9 ps worst (FF) | +7.9 ps | sign-off slack |
| Scan shift mode | 100 MHz on every clock | setup +481.4 ps, hold +7.9 ps | +358.1 ps, +7.9 ps | sign-off slack |
| Throughput | 1 event per core cycle | 1.000 | 1.000 | testbench `workload` |
| FIFO head to violation record | at most 11 core cycles | 8 | 8 | testbench `workload` |
| Events checked after the halting one | a fixed bound | none (no halt) | at most 7, 7 from a full FIFO | testbench, specification |
| Core clock insertion delay | at most 350 ps | 282.8 ps (SS), 174.5 ps (FF) | 282.8 ps, 174.5 ps | clock report |
| Core clock skew | within 80 ps | 20.3 ps | 20.2 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 1.3% | 1.3% | floorplan check |
| Outline | about 2:3, long side vertical, 48% start | 129.2 x 193.9 um core, 1.501, 47.96% | the same | floorplan check |
| Die area | at most 26,500 um2 | 25,743 um2 (131.3 x 196.0 um) | the same | sign-off goals |
| Placed cells | about 50,000 | 49,999 | 50,022 | sign-off placement |
| ECO cells | at most 250 added, none moved or removed | | 23 added, 0 moved, removed or resized; 64 nets routed again | sign-off frozen, goals |
| Static IR drop | 3% per rail | 2.31% (16.2 mV) | 2.31% | sign-off ir |
| Clock trunks on M6 and M7 | at least 90% | 97.5% | 97.5% | rules report |
| Padding on 4+ signal-pin cells | every listed cell | 32,783 of 32,783 | 32,798 of 32,798 | rules report |
| Reserved M7 tracks | no block shape | none | none | rules report |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals | the same | sign-off routing |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |

Both blocks draw 68.9 mW in the workload run (sign-off power, with the macros' figures estimated).
Release 1.2's register fields: `CONTROL.halt` (bit 2, RW) and `STATUS.core_halted` (bit 4, RO).

## What is closed and what is open

Closed: both sign-off configurations pass, the released block's (29 passed) and the ECO block's (30
passed, with the frozen pins, pin order, outline and placement unchanged against the released routed DEF
and the ECO goals met), in the release run of record 020 from a clean checkout. The project's own
scripts pass on both blocks: the floorplan and scan targets, the scan shift through all eight chains,
the four-state reset runs of the RTL and the synthesized netlist, every testbench run in four states,
the reset runs from chosen two-state starts, at the minimum lengths and in both power-up orders, the
rules and clock reports, the ECO stage's fault check, and the read-back of every hand-off view, the
register map of each block as of its release. `signoff/pending` is empty.

The ECO's design review (E1 to E19 in `doc/design_review.rst`) found no error in the change and nine
places where the text was silent or inexact; the specification now answers them and each has a
covering test.

Open, and written down in the specification and the run records:
- One mutant of the sign-off draw is neither caught nor proved, in both blocks: slot 44's record written
  while stage E is empty (23). The specification argues that no input shows it, and its equivalence
  proof ended twice without an answer. Of the other three survivors of the draw, two are proved equal by
  `make check-mutants` and one (90) is caught only by `make check-sequence-wrap`, which the sign-off's
  40-second bench limit leaves out, so the draw still counts it as a survivor.
- At power-up and after scan shift, `rst_ring_n` must have been low for 21 ns before `rst_core_n`
  rises. The block cannot guard against a later ring reset, and the four-state runs cannot see a
  breach of this rule, which only two-state starts show (`make bench-power-order`).
- The kit has no DRC deck beyond the flow's: the sign-off DRC runs on 56 of 280 windows a draw (five
  draws passed), and markers in 14 rules that stock blocks break too are not judged. The fake SRAMs
  have no layout, so LVS takes them as their LEF pins, and their timing and power are typical-only
  estimates.
- The power grid puts M8 straps over the macros only, and feeds the rows from M9 through stacked vias,
  because M8 straps over the rows cut the other net's rails from their stacks.
- The flow's own shift-mode timing reads the kit's clock gates as they are, so its repair skips the
  registers behind them with `scan_en` high. Sign-off and the hand-off check time them, and pass.
- Smaller weaknesses: from one two-state start (seed 16) the log's skid assertion fires at the first
  core edge, before reset has acted, so `bench-starts` uses other seeds; the `ring` run's first-cycle
  STATUS check assumes the tested ring reset length, so only `resets_together` runs at the minimum
  lengths; the presence handshake's reliance on the core reset length is argued, not simulated; the
  ECO stage does not bound the SLVT share of the cells it adds; and the Liberty views read up to 22 ps
  worse than flat timing on output ports, because a view cannot credit the shared clock path.
- The ECO's mutant draw has the same four survivors as release 1.1. On the patched copy the proofs of
  `make check-mutants` give the same verdicts and `make check-sequence-wrap` catches survivor 90
  there too (record 019); survivor 23 stays open, as above.
- The one-cycle pause when halt 0 reaches the core as a record forms is reached only by chance
  timing, and a one-cycle halt from a restart or from halt 0 is never seen in STATUS at the bench's
  clocks. Halt written 0 and back to 1 within one configuration round trip may never reach the core,
  so the host must keep the order that the specification gives. `ID` does not change in release 1.2,
  so a host tells the releases apart by writing and reading back `CONTROL.halt`.

The RTL of release 1.1 is frozen at commit 74d67d0 (WINDOW = 73). Release 1.2 changes it only through
the ECO's patch, applied to a copy.

## Using it

```
make ci          # the landing check: sign-off function checks, flow to placement, equivalence, early checks
make model       # the Murphi models at windows of 4 and 3 (outside CI)
make signoff     # both blocks from RTL to GDS, their hand-off views, both sign-off runs and the own scripts
make release     # the same under the release bars
make eco1        # ECO 1 alone: the patched copy, its synthesis, and the edit of the released layout
make eco1-report eco1-picture            # paths through the ECO's cells, and doc/layout.png
make handoff     # the release 1.2 views in build/handoff/; HANDOFF_BLOCK=1.1 for release 1.1
make handoff-check integration-figures   # read the views back, and regenerate doc/integration_figures.rst
make check-mutants                       # the equivalence proofs of the surviving mutants
make check-sequence-wrap                 # 2^30 records on the RTL and on survivor 90 (about 76 minutes)
make eco1-check-mutants                  # the same proofs on the ECO's patched copy
make check-sequence-wrap DESIGN_JSON=eco/design.json BENCH_DIR=build/eco1/bench WRAP_ROOT=build/eco1/src/
```

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a folder elsewhere.
The hand-off views are rebuilt by `make handoff` from committed files and are never committed;
`doc/integration.rst` says what integration takes and what was read back.

The project needs the installed sign-off command `signoff`, which judges the released block against
`signoff/marlow_mcc.toml`, the ECO block against `signoff/marlow_mcc_eco1.toml`, and both against the
specification's limits in `signoff/marlow_mcc.limits.toml`; `patch`; OpenROAD,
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
| `eco/` | ECO 1: the patch of the RTL and testbench, and the design file of the patched copy |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/faults/` | own checks and the bad inputs that show them failing |
| `signoff/` | sign-off configuration, limits and the project's pending list |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
