# Marlow-MCC

Marlow-MCC is the memory-consistency checker of the emulator's trace-analysis chip. It takes a live
trace of one emulated coherence domain of up to 16 cores as 128-bit records, one per core cycle,
builds the execution's order graph (program order, reads-from, coherence and from-read edges) over a
window of the last 73 events, and reports every cycle in it, under sequential consistency or TSO, as a
64-bit violation record. Configuration and counters ride the chip's register ring. The block is one
flat level, `marlow_mcc`, on ASAP7 at 900 MHz, with eight SRAM macros, and is placed twice on the chip.

<img src="doc/layout.png" width="240" alt="Routed layout of marlow_mcc">

The picture is the routed block of record 014 (WINDOW = 73), drawn from its GDS: the store table on the
west edge, the FIFO and order-table register files beside it in the north-west, the log in the
south-east corner and the graph matrix in the south centre.

## Release 1.1

Release 1.1 is commit 19eaf12. A fresh clone of it passed `make release`, the whole sign-off under the
release bars (SIGNOFF PASS, 29 passed, nothing pending, the record compared) followed by every project
script of `make signoff`, and a second fresh clone passed the landing check, `.ci/run` (record 017). Both
rebuilt the layout byte for byte from committed files. The clones lay outside the folder of the locked
limits, so the lock check had nothing to compare there; it passed in the sign-off run of record 016.
Not run for the release: `make model`, `make check-mutants` and `make check-sequence-wrap`, which
passed on the same RTL before it. The hand-off views are rebuilt by `make handoff` at that commit and
are not committed.

Release 1.1 has the RTL and layout of release 1.0 (commit 804a318, record 015), and adds the checks
that catch two of its surviving mutants (record 016).

## Targets and results

The figures are those of the sign-off run of record 016 at commit fa5101f on the layout of commit
aeec04f (routed DEF MD5 2d182672), the same layout and figures as record 014, and of the project's own
scripts on that layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup slack +115.4 ps | sign-off slack |
| Trace and ring clocks | 625 MHz, 100 MHz | met in both modes | sign-off slack |
| Hold, every mode and corner | 8 ps uncertainty, FF too | +7.9 ps worst (both modes, FF) | sign-off slack |
| Scan shift mode | 100 MHz on every clock | setup +481.4 ps, hold +7.9 ps | sign-off slack |
| Throughput | 1 event per core cycle | 1.000 | testbench `workload` |
| FIFO head to violation record | at most 11 core cycles | 8 | testbench `workload` |
| Core clock insertion delay | at most 350 ps | 282.8 ps (SS), 174.5 ps (FF) | clock report |
| Core clock skew | within 80 ps | 20.3 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 1.3% | floorplan check |
| Outline | about 2:3, long side vertical, 48% start | 129.2 x 193.9 um core, 1.501, 47.96% | floorplan check |
| Die area | at most 26,500 um2 | 25,743 um2 (131.3 x 196.0 um) | sign-off goals |
| Placed cells | about 50,000 | 49,999 | sign-off placement |
| Static IR drop | 3% per rail | 2.31% (16.2 mV) | sign-off ir |
| Clock trunks on M6 and M7 | at least 90% | 97.5% | rules report |
| Padding on 4+ signal-pin cells | every listed cell | 32,783 of 32,783 | rules report |
| Reserved M7 tracks | no block shape | none | rules report |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals | sign-off routing |
| Coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off mutants |

The block draws 68.9 mW in the workload run (sign-off power, with the macros' figures estimated).

## What is closed and what is open

Closed: every check of the sign-off command (29 passed in the run of record 016, the lock compared, and
29 in the release run of record 017, the record compared; frozen, antenna, rebuilt and levels do not
apply to this block), and the project's own scripts on the routed block: the floorplan and scan
targets, the scan shift through all eight chains, the four-state reset runs of the RTL and the
synthesized netlist, every testbench run in four states, the reset runs from chosen two-state starts,
at the minimum lengths and in both power-up orders, the ECO stage's fault check, the rules and clock
reports, and the read-back of every hand-off view. `signoff/pending` is empty.

Records 010 to 014 moved the window from 64 to 73, the size nearest the planned cell count once the
fractional-drive cells were allowed, made the core side of the ring handshakes wait while the ring is
in reset, added a post-route ECO stage and the hand-off views with their read-back checks. Record 016
added two checks for surviving mutants: the `reset_crossing` run checks that a ring reset leaves the
configuration in force until the third ring edge after it ends, which catches the request toggle's
lost ring reset (9), and `make check-sequence-wrap`, a 76-minute run outside the sign-off, streams
2^30 + 16 records and catches bit 30 of the sequence number stuck at 0 (90).

Open, and written down in the specification and the run records:
- One mutant of the sign-off draw is neither caught nor proved: slot 44's record written while stage
  E is empty (23). The specification argues that no input shows it, and its equivalence proof ended
  twice without an answer. Of the other three survivors of the draw, two are proved equal by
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

The RTL is frozen at commit 74d67d0 (WINDOW = 73). A later RTL change needs a reason from a report, a
review or a failing test.

## Using it

```
make ci          # the landing check: sign-off function checks, flow to placement, equivalence, early checks
make model       # the Murphi models at windows of 4 and 3 (outside CI)
make signoff     # RTL to GDS, the hand-off views, the whole sign-off run and the project's own scripts
make release     # the same under the release bars
make handoff     # the hand-off views in build/handoff/ (not committed)
make handoff-check integration-figures   # read the views back, and regenerate doc/integration_figures.rst
make check-mutants                       # the equivalence proofs of the surviving mutants
make check-sequence-wrap                 # 2^30 records on the RTL and on survivor 90 (about 76 minutes)
```

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a folder elsewhere.
The hand-off views are rebuilt by `make handoff` from committed files and are never committed;
`doc/integration.rst` says what integration takes and what was read back.

The project needs the installed sign-off command `signoff`, which judges the block against
`signoff/marlow_mcc.toml` and the specification's limits in `signoff/marlow_mcc.limits.toml`; OpenROAD,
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
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/faults/` | own checks and the bad inputs that show them failing |
| `signoff/` | sign-off configuration, limits and the project's pending list |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
