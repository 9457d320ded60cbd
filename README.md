# Marlow-MCC

Marlow-MCC is the memory-consistency checker of the emulator's trace-analysis chip. It takes a live
trace of one emulated coherence domain of up to 16 cores as 128-bit records, one per core cycle,
builds the execution's order graph (program order, reads-from, coherence and from-read edges) over a
window of the last 73 events, and reports every cycle in it, under sequential consistency or TSO, as a
64-bit violation record. Configuration and counters ride the chip's register ring. The block is one
flat level, `marlow_mcc`, on ASAP7 at 900 MHz, with eight SRAM macros, and is placed twice on the chip.

<img src="doc/layout.png" width="240" alt="Routed layout of marlow_mcc">

The picture is release 5.1's GDS (`make picture`): the eight macros outlined over the routing, the
reach matrix as an array in the south, and spots for the 50 spare groups (red) and 14 macro clock gates
(green).

## Current release

Release 5.1 is release 5.0's RTL (`ID` 0x4D43_0549) laid out anew at the specification's 48% starting
utilization, in release 3.0's slot: its outline, pins and power grid are release 3.0's, checked by
sign-off's frozen check and `make grid-compare`. Shift mode times `scan_en` against the scan budget on
the core clock, and the hand-off constraints carry that budget. Release 5.1 is commit b9df8dd (record
027), routed DEF MD5 b32de271. A fresh clone of b9df8dd ran `make release` with only PATH set and an
empty HOME in 60 minutes: release 3.0's routed DEF rebuilt byte for byte, SIGNOFF PASS marlow_mcc under
the release bars (31 passed, lock and record compared), and every own script passed. A second fresh
clone passed `.ci/run` (ci: 9 passed, 0 failed, 841 s). Later commits change only documents.

Earlier releases and how each is rebuilt are in [doc/release_history.rst](doc/release_history.rst).

## Targets and results

The figures are record 027's sign-off with `--record` in a clone of f5a3fc9, whose flow, constraints and
routed DEF are b9df8dd's; the release run read the same. Power, macro power and IR drop are estimates at TT, because the
SRAM models are typical-only. The goals and their derivations are in `signoff/marlow_mcc.toml`, the
locked limits in `signoff/marlow_mcc.limits.toml`.

| Target | Required | Release 5.1 | Source |
|---|---|---|---|
| Starting utilization | 48% | 47.9% (core 129.168 x 193.860 um) | floorplan check |
| Die area | at most 26,500 um2 | 25,743 um2 | sign-off limits |
| Outline and pins | about 2:3, long side vertical; pins on their edges | 1.501; release 3.0's pins | floorplan check, sign-off frozen |
| Placed cells without spares | at most 50,800 | 49,340 (538 spares) | sign-off goals |
| Wire, spares included | at most 410,000 um | 374,349 um | sign-off goals |
| Power, workload run (estimate) | at most 52.1 mW | 51.48 mW, 24.00 of it locked | sign-off goals |
| Power, idle traffic (estimate) | no target | 26.24 mW, 24.00 of it locked, IR 0.90% | `make power-traffic` |
| Power, stress traffic (estimate) | no target | 51.69 mW, 24.00 of it locked, IR 1.72% | `make power-traffic` |
| Power bound, every macro clocked on every edge (estimate) | no target | 68.86 mW (stress logic), 68.95 mW (workload logic) | `make power-traffic` |
| Cell leakage, SS 100 C | no target | 0.209 mW (0.021 mW at TT) | `make power-traffic` |
| Setup, functional, SS | at least +80 ps | +139.8 ps | sign-off goals |
| Hold, FF, both modes | at least +5 ps | +12.3 ps | sign-off goals |
| Core clock | 900 MHz, SS 0.63 V 100 C | met | sign-off slack |
| Trace and ring clocks | 625 MHz, 100 MHz | met in both modes | sign-off slack |
| Scan shift mode | 100 MHz on every clock | +390.8 ps, +12.3 ps | sign-off slack |
| `scan_en` in shift | 0 to 4.5 ns on the core clock | timed to 12,519 pins: +2,928 ps setup (SS), +24.7 ps hold (FF) | sign-off slack; OpenSTA, record 027 |
| Throughput | 1 event per core cycle | 1.000 | testbench `workload` |
| FIFO head to violation record | at most 11 core cycles | 8 | testbench `workload` |
| Core clock insertion delay | at most 350 ps | 277.4 ps (SS), 172.0 ps (FF) | clock report |
| Core clock skew | within 80 ps | 26.5 ps | sign-off clocks |
| Slew at macro clock pins | at most 60 ps | 27.9 ps at worst | clock report |
| Macro power (estimate) | predicted 40.14 mW | 40.13 mW | sign-off power |
| Macro accesses | release 4.0's | 0 added, 0 lost in 12 runs and in the 2 power runs | `make check-macro-access` |
| SLVT share | at most 28% of cells | 0.5% routed | floorplan check |
| Spare cells | about 538 in 50 groups, within 20 um | 538 in 50 groups, 17.9 um | `make spare-report` |
| Static IR drop (estimate) | 3% per rail | 1.73% | sign-off ir |
| Power grid | release 3.0's | equal, 150,320 lines | `make grid-compare` |
| Clock trunks on M6 and M7 | at least 90% | 97.5% | rules report |
| Padding on 4+ signal-pin cells | every listed cell | 33,286 of 33,286 | rules report |
| Reserved M7 tracks | no block shape | none | rules report |
| Global-route overflow | none | none, tightest cell 90% | routing stage's report |
| Coverage | 90% lines and branches | 100%, 97.5% (the models' idle-enable branches) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off mutants |

## What is closed and what is open

Release 5.1 passes its sign-off under the locked limits with every target met, every own script passes
on its database, and `signoff/pending` is empty. Items that records have closed are listed under
"Closed since" in [doc/open_items.rst](doc/open_items.rst).

Open, each with its history and what closes it in [doc/open_items.rst](doc/open_items.rst):

- macro gate and buffer: a surplus buffer at each of 14 pins, which a later layout drops (estimate 0.049 mW less)
- test patterns: none, no pattern generator installed
- survivor 24: not caught or proved, proof ended after 1,355 s
- survivor 90: caught only by the 2^30-record run
- Liberty views against flat timing: tie cell (3.0), `FAx1` (5.0)
- view output ports: up to 26.8 ps pessimistic
- matrix SLVT cells: about 1,200 more than in 2.0, cause not found
- FIFO macro power in the limits: 3 mW for all six 128x64 files, the FIFO's two above the requirements' 2 mW (R73)
- power-up reset order: `rst_ring_n` low 21 ns before `rst_core_n` rises
- DRC by samples: 56 of 280 windows a draw
- SRAM models: no layout, typical only
- M8 straps over the macros: rows fed from M9
- shift-mode repair behind clock gates: timed by sign-off only
- snapshot before an apply cycle: argued, not simulated
- resume timing: halt off until the write of 1 arrives, one launch period (about 30 ns) or more
- resume cases not simulated: four cases
- spare reach: one fix at a time near each unit
- unused spares: cannot be tested
- revision twins in the goals: two added, two removed
- two-state seed 16: left out of `bench-starts`
- ring run at minimum lengths: only `resets_together`
- presence handshake length: argued, not simulated
- SLVT share of ECO cells: no bound in the ECO stage
- testbench build time: 23 minutes (record 021)

## Using it

```
make ci                    # the landing check (sign-off function checks, flow to placement, equivalence)
make signoff               # release 3.0's DEF, then RTL to GDS, views, sign-off and every own script
make release               # the same under the release bars
make power-traffic         # sign-off's power and static drop in idle and stress traffic and at the
                           # slow corner, on the routed block
make macro-duty TRAFFIC=idle|stress|workload   # the macro clock pins' duty in a traffic
make macro-prediction TRAFFIC=...              # each macro's power predicted from that duty
make check-macro-access    # no macro access added or lost in any bench run (also in CI)
make macro-gate-options    # the macro clock gates' drive options, estimated
make handoff handoff-check # the views in build/handoff/, read back
make model                 # the Murphi models (outside CI)
```

The test command is `make ci`, which `.ci/run` calls. The hand-off views are rebuilt by `make handoff`
and never committed, and `doc/integration.rst` says what integration takes. The project needs the installed sign-off command
`signoff` with its configuration `signoff/marlow_mcc.toml`; `git` and `patch`; OpenROAD,
Verilator, KLayout and rumur (Debian's package); and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
synthesis, place-and-route, simulation and equivalence tools, with their versions and steps, are in
[tools/README.rst](tools/README.rst). Earlier releases, how each is rebuilt and the other make targets
are in [doc/release_history.rst](doc/release_history.rst). Scripts that this layout no longer runs stay
in the tree and run at their own commits: release 2.1's patch and metal edits in `eco/` at 912de5f
(`make release21-def` there), and the pin maps of the compact outline in `scripts/pin_places.py` at
c15c950 (`make pin-places` there).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and models of the three SRAM types in `rtl/models/` |
| `tb/`, `tests/cases/` | self-checking testbench, reference model, litmus cases and the surviving mutants |
| `tests/power/` | testbench of the power runs in idle and stress traffic |
| `design_power.json` | design file of the power runs |
| `model/` | Murphi models of the checking rules and the order-table pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, ECO, finishing and report scripts |
| `eco/` | release 2.1's patch, design file and metal edits (its record), and the spare trial's edits |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/faults/` | own checks and the bad inputs that show them failing |
| `signoff/` | sign-off configurations (of record and of the power runs), both locked limits files and the pending list |
| `doc/` | specification, interface, integration notes, design review, models, release history and open items |
| `runs/` | run table and records |
