# Marlow-MCC

Marlow-MCC is the memory-consistency checker of the emulator's trace-analysis chip. It takes a live
trace of one emulated coherence domain of up to 16 cores as 128-bit records, one per core cycle,
builds the execution's order graph (program order, reads-from, coherence and from-read edges) over a
window of the last 64 events, and reports every cycle in it, under sequential consistency or TSO, as a
64-bit violation record. Configuration and counters ride the chip's register ring. The block is one
flat level, `marlow_mcc`, on ASAP7 at 900 MHz, with eight SRAM macros, and is placed twice on the chip.

<img src="doc/layout.png" width="240" alt="Routed layout of marlow_mcc">

The picture is the routed block of run 006: the store table on the west edge, the FIFO and order-table
register files beside it in the north-west, the log in the south-east corner and the graph matrix in
the south centre.

## Targets and results

The block is signed off: `make signoff` from a clean checkout of commit ebc4bda ended SIGNOFF PASS with
every check that applies passing, the record compared, and the project's own scripts passing
(record 009, `runs/009-release-check.rst`). Its layout is byte for byte that of run 006 (commit 00406d6),
and the figures below are from that run and from the project's own scripts on the same layout.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup slack +71.6 ps | sign-off slack |
| Trace and ring clocks | 625 MHz, 100 MHz | met in both modes | sign-off slack |
| Hold, every mode and corner | 8 ps uncertainty, FF too | +4.6 ps worst (shift, FF) | sign-off slack |
| Scan shift mode | 100 MHz on every clock | setup +364 ps, hold +4.6 ps | sign-off slack |
| Throughput | 1 event per core cycle | 1.000 | testbench `workload` |
| FIFO head to violation record | at most 11 core cycles | 8 | testbench `workload` |
| Core clock insertion delay | at most 350 ps | 276.5 ps (SS), 167.1 ps (FF) | clock report |
| Core clock skew | within 80 ps | 21.5 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 2.2% | final netlist |
| Outline | about 2:3, long side vertical, 48% start | 128.3 x 192.5 um core, 1.50, 48.0% | floorplan check |
| Placed cells | about 50,000 | 46,634 (W = 64) | sign-off placement |
| Static IR drop | 3% per rail | 2.31% (16.2 mV) | sign-off ir |
| Clock trunks on M6 and M7 | at least 90% | 97.7% | rules report |
| Padding on 4+ signal-pin cells | every listed cell | 26,056 of 26,056 | rules report |
| Reserved M7 tracks | no block shape | none | rules report |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 signals | sign-off routing |
| Coverage | 90% lines and branches | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 90%, 90% | sign-off mutants |

## What is closed and what is open

Closed: every check of the sign-off command (30 passed; frozen, antenna, rebuilt and levels do not apply
to this block), and the project's own floorplan, scan shift,
four-state reset, rules and clock scripts on the routed block.

Every testbench run now passes in the four-state simulator too. The core side used to leave its reset
before the ring's reset had cleared the ring side's handshake registers, and could take a configuration
or snapshot acknowledge from their power-up values. It now takes nothing from the ring side while it sees
the ring in reset, and the core reset is set to 26 ns (specification, Resets). `make signoff` runs the
four-state testbench and the two-state runs from chosen starts (record 010, `runs/010-power-up-handshake.rst`).

Open (`signoff/pending` and the run records):
- Five mutants survive, within the bars. Two of them (the configuration capture and the log macro's
  write enable) are proved to change no output, by `make check-mutants`. The specification
  (Verification) argues the other three: one needs 2^30 events, one only changes when the first
  configuration transfer after a ring reset reaches the core, inside the stated rule, and one writes a
  slot record that no checked load can name, whose proof ended without an answer.
- The kit has no DRC deck beyond the flow's: the sign-off DRC ran on 56 of 280 windows, and markers in 14
  rules that stock blocks break too are not judged. The fake SRAMs have no layout, so LVS takes them as
  their LEF pins, and their timing and power are typical-only estimates.
- The power grid puts M8 straps over the macros only, and feeds the rows from M9 through stacked vias,
  because M8 straps over the rows cut the other net's rails from their stacks.

The RTL is frozen at commit cd277ec. A later RTL change needs a reason from a report, a review or a
failing test.

## Using it

```
make ci          # the landing check: sign-off function checks, flow to placement, equivalence, early checks
make model       # the Murphi models (outside CI)
make signoff     # RTL to GDS and the hand-off views, the whole sign-off run and the project's own scripts
make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/handoff/
```

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link to a folder elsewhere.

The project needs the installed sign-off command `signoff`, which judges the block against
`signoff/marlow_mcc.toml` and the specification's limits in `signoff/marlow_mcc.limits.toml`; OpenROAD,
Verilator, KLayout and rumur (Debian's package, for `make model`); the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`; and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` names with their versions.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and behavioural models of the three SRAM types in `rtl/models/` |
| `tb/`, `tests/cases/` | self-checking testbench, reference model and litmus cases |
| `model/` | Murphi models of the checking rules and the order-table pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, routing, finishing and report scripts |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/faults/` | own checks and the bad inputs that show them failing |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
