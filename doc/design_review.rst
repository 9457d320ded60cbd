========================
Marlow-MCC Design Review
========================

The plan was reviewed twice before the RTL was written, each time by working
concrete cases through it and recomputing its budgets. Findings R1 to R14 come
from the first review and cases C1 to C6 from the second. Every one was
settled in the plan or the specification before the RTL, and each is covered
by a testbench run, a model run (``make model``) or a flow check. Every
testbench run named below passes in the two-state simulator, and every model
run and flow check named passed in the whole sign-off run of record 007 or in
its own make target on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - TSO store forwarding. Core 0 runs St x, Ld x, Ld y = 0 and core 1 runs
       St y, Ld y, Ld x = 0. The kept same-address store-to-load edges close a
       cycle with the two from-read edges, so a legal execution is reported.
     - serious
     - No store-to-load program-order edge in TSO. Per-location order is
       checked locally against the core's own window stores.
     - ``litmus_tso`` (store_forwarding, n6), ``make model``
   * - R2
     - SB with fences in TSO passes, because no from-read edge runs from an
       older load to a newer store. Plain SB in SC and IRIW fail alike in some
       trace orders.
     - serious
     - Slots carry a load flag and a location tag, and a store takes a
       from-read edge from every window load of its location.
     - ``litmus_sc``, ``litmus_tso`` (sb, sb_fenced, iriw in every legal
       trace order), ``make model``
   * - R3
     - An address stored once and then only read keeps its truncated slot
       identity. After about 2^18 events a new event in that slot matches it
       and a false coherence edge closes a false cycle.
     - serious
     - Ownership instead of identity. Store slots have live bits, and edges to
       an entry's store need the slot live with the same tag.
     - ``window``
   * - R4
     - A closed clock gate hides the synchronous reset, so ``trace_ready`` is
       unknown after power-up and idle per-core state stays stale.
     - serious
     - Every gate enable is ORed with its domain's synchronized reset.
     - ``resets_alone``, four-state reset simulation and gate-level runs from
       random state
   * - R5
     - One cycle of ``viol_ready`` low in a burst of one violation per cycle
       puts a record in the log, which is then written every cycle and never
       read, so the output starves and records are dropped after 256 cycles.
     - serious
     - A staging queue absorbs short backpressure without the log. The final
       macro priority is the one settled for C3.
     - ``log``
   * - R6
     - A ring reset of one copy gates its ``ring_out_valid``, so a request
       for the other copy vanishes and the ring master waits for ever.
     - serious
     - The forwarding register is never reset. A node in reset passes every
       frame on unchanged and answers none.
     - ``ring``, ``resets_alone``
   * - R7
     - A trace reset flushes stores 301 to 305 of core 3, and a later load of
       {3, 303} is checked against a stale store-table entry. A restarted
       trace also meets the old window and order table.
     - serious
     - Any flush restarts the checker. Cores start unsynchronized, and a
       first store or a serial gap sets the core's floor.
     - ``resets_alone``, ``trace_errors``, ``make model``
   * - R8
     - Message passing arriving back to back loses the edge from an event to
       the one just ahead, because validation in E missed the slot write in
       G. An edge to the evicted event could also point at its successor.
     - serious
     - Slot records are written at the end of E, so the next event sees them,
       and edges to the evicted slot are dropped.
     - ``litmus_sc``, ``litmus_tso`` (mp), ``window``, ``make model``
      
   * - R9
     - Bottom-up the cells come to about 6,300 um2, not 5,000, so the planned
       122 by 184 um core would start at 54% (60% at W = 80).
     - serious
     - Core sized at about 130 by 194 um at W = 64 and set from the first
       synthesis.
     - first synthesis (run record "First synthesis and placement"), the
       floorplan check
   * - R10
     - The farthest core clock pin is 220 to 280 um from the root, which gives
       about 356 ps insertion with RVT repeaters. ``ICGx1`` reaches the 60 ps
       clock-pin slew at about 10 flops.
     - serious
     - LVT clock cells (about 283 ps), buffers under large gated groups, and
       both macro groups in the west half.
     - clock tree report and sign-off clocks check at every corner
   * - R11
     - The setup budget allowed 35 ps for flop overhead where ``SDFHx1`` takes
       about 125 ps at the slow corner, and left out the 80 ps skew.
     - minor
     - Budget recomputed to about 830 ps of logic. Both loops still fit, with
       macro figures marked as estimates.
     - sign-off slack check
   * - R12
     - Port registers must sit within 56 ps of their mean clock arrival, and
       ``viol_ready`` could make the log macro one of them.
     - minor
     - The log's read decision is registered and each port's registers sit on
       one clock branch.
     - sign-off clocks check
   * - R13
     - ``trace_ready`` stays high for a few cycles after a core reset starts,
       and the records taken then are flushed.
     - minor
     - Stated in the specification as intended behaviour.
     - ``resets_alone``, ``reset_crossing``
   * - R14
     - A ring read just after a reset returned zero counters as if they were
       real.
     - minor
     - ``STATUS.shadows_valid`` marks the shadows until the first snapshot.
     - ``ring``, ``resets_alone``
   * - C1
     - SC, x = 0. Core 0 stores x, core 1 stores x, core 0 loads x = 0. The
       load's from-read edge went only to the last store, so the cycle with
       core 0's own store was missed inside the window.
     - serious
     - A load takes from-read edges to every window store of its location
       younger than the store it read (all of them after initial memory).
     - ``litmus_sc`` (older_own_store), ``model_counterexamples``,
       ``make model``
   * - C2
     - TSO, x = 0. Core 0 stores x, stores y, loads x = 0. The local check
       looked only at the core's last store, which is to y.
     - serious
     - The local check takes every younger window store of the location, and
       reports a coherence violation when one is the core's own.
     - ``litmus_tso`` (own_stale_other), ``model_counterexamples``,
       ``make model``
   * - C3
     - The host holds ``viol_ready`` low until the log has 10 records, then a
       burst of one violation per cycle arrives. With reads first, the log
       never fills but half the burst is dropped.
     - serious
     - The macro writes whenever staging would overflow, and a record is
       dropped only with the log full and staging full.
     - ``log``
   * - C4
     - After a restart, a load naming a store of a core that has not stored
       since is reported as value never written.
     - serious
     - A load naming a store of an unsynchronized core is unchecked.
     - ``resets_alone``, ``ring``, ``make model``
   * - C5
     - Two cores store x and y in opposite orders and memory orders them into
       a cycle. No trace order meets the contract, and the order the emulator
       happens to send passes unreported.
     - minor (trace contract)
     - Not a design fault. Only the emulator knows the real coherence order,
       so the trace contract now says how to list such an execution (a load
       ahead of its store, or stores out of program order), and the value and
       serial checks report it.
     - ``trace_errors``, ``litmus_sc`` and ``litmus_tso`` (2+2w and the other
       forbidden outcomes listed by these rules)
   * - C6
     - The host writes mode TSO, enable 0 and enable 1 on three consecutive
       ring cycles. The core never sees enable at 0, never restarts, and keeps
       checking in SC.
     - serious
     - A 0 to 1 enable write sets a restart-pending flag that travels with the
       configuration until acknowledged, and the core restarts on it.
     - ``ring``


Ring reset on the core side
===========================

The core side was changed to take nothing from the ring side while it sees
the ring in reset (run record "Power-up and the ring handshakes"). That is a
change to the design's reset and crossing rules, so it was reviewed before it
landed, with only the requirements, the specification's Resets and Clocks and
crossings sections, and the RTL change. The cases were worked by hand and in
simulation, from unknown registers and from two-state starts, and once more
with a 1.0 ns delay on the input of every synchronizer between clocks. The change holds whenever
``rst_ring_n`` has been low for two ring edges before the core side leaves its
reset: a ring reset in each phase of a transfer or a snapshot, a core reset
during either, both resets ending within a cycle of each other, and the other
power-up orders all pass. Findings H1 to H8 follow, and the RTL is unchanged.

The 1.0 ns bound reaches the new crossing, because the constraints bound every
path between two clocks, and the scan stitch keeps its two flops in order. The
worst metastable alignments behind H3 and H4 can't be simulated and rest on
the sums in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Power-up from two-state starts 26, 29, 32 and 40. ``rst_core_n`` is low
       from 0 to 26 ns, the ring clock's first edge comes at 9.9 ns and
       ``rst_ring_n`` falls at 10 ns. The ring's synchronized reset is defined
       only at 29.9 ns, so the core side leaves its reset first, takes the
       ring side's power-up transfer and restarts in TSO. STATUS reads 0x9.
     - serious
     - No fix in the core side, because nothing in the ring domain is defined
       until its pin has been sampled low twice. The specification (Minimum
       reset lengths) states the rule between the pins: at power-up and after
       scan shift, ``rst_ring_n`` must have been low for at least 21 ns before
       ``rst_core_n`` rises.
     - ``make bench-power-order``: ``power_orders`` passes with a 31 ns core
       reset and fails on STATUS with 26 ns, from all four starts
   * - H2
     - The same power-up from unknown registers passes. An unknown condition
       takes the ``else`` branch, so ``cfg_tso`` and ``cfg_enable`` stay at 0
       and STATUS reads 0x1. The four-state runs pass a power-up that fails
       in silicon.
     - minor (testbench)
     - Listed as a blind spot of the four-state runs (specification,
       Verification). Every power-up check also runs from two-state starts.
     - ``make bench-starts``, ``make bench-minimum-resets``,
       ``make bench-power-order``
   * - H3
     - The trace row needs 8.04 ns, but a 9.6 ns pin gives only five cycles
       of synchronized reset, 8.0 ns.
     - minor (specification)
     - The trace minimum is 11.2 ns (six cycles). The set 16 ns keeps 4.8 ns
       of margin.
     - ``make bench-minimum-resets``
   * - H4
     - The ring row leaves out the core cycle in which ``cfg_acknowledge``,
       ``snapshot_request`` and ``core_running`` are cleared after the
       synchronizer output rises: 6.44 ns, not 5.3 ns.
     - minor (specification)
     - Row and the ring reset case in Resets corrected. The 20 ns minimum
       stands.
     - ``reset_crossing`` (a ring reset in each cycle of a transfer),
       ``make bench-minimum-resets``
   * - H5
     - After scan shift every register holds scan data, which is the power-up
       case of H1, but only power-up was named.
     - minor (specification)
     - The rule of H1 names the return from scan shift.
     - ``make bench-power-order`` (a two-state start stands for scan data)
   * - H6
     - A core reset that begins within about 45 ns of ``core_running`` rising
       finds ``running_echo`` still high, and ``core_running`` rises again
       without a fresh echo. The ring side sees the low only because it lasts
       the core reset's length, but the table said the presence handshake
       needs no length.
     - minor (specification)
     - Stated in the specification. The low must last 11 ns, which the 21 ns
       minimum covers.
     - not simulated, argued in the specification (Minimum reset lengths)
   * - H7
     - The testbench's register model cleared CONTROL and SCRATCH only after
       four ring edges with the pin low, so ``resets_together`` failed at the
       20 ns ring minimum ("register 0x01 read gave 0x00000000, expected
       0xxxxxxxxx"). The specification did not say which figure the pins
       must meet.
     - minor (testbench)
     - The model clears them after two edges with the pin low, as the
       synchronizer does. The pins must meet the minimum lengths and the rule
       of H1, and the set lengths are recommended. The other runs keep the set
       lengths, since ``ring`` reads STATUS in the first ring cycle after a
       60 ns ring reset.
     - ``make bench-minimum-resets`` (core 21, trace 11.2 and ring 20 ns,
       which fails with the old model)
   * - H8
     - The snapshot word's and the shadows' clock gates (``u_snapshot_gate``
       and ``u_shadow_gate``) do not open for a reset, although Resets said
       every gate does. Their registers have no reset.
     - minor (specification)
     - The sentence covers only gates in front of registers with a reset.
     - ``make check-xprop`` (no control output unknown after reset)


ECO 1: halt on the first violation
==================================

Halt on the first violation (release 1.2) adds state to the configuration and
snapshot crossings, so it was reviewed before the patch was final, with only
the requirements, the specification's configuration, crossing and reset
sections and the RTL change. The cases were worked cycle by cycle. No case
breaks the rule or the request. Findings E1 to E19 follow, and each case
that the text had missed now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The text did not say which core cycle a restart takes effect in, so a
       record in the apply cycle A, with halt on, sets the state for A+1 alone.
     - minor (specification)
     - Restart cycles named for each kind of restart (Restarts and unchecked
       loads), and the one-cycle pause stated.
     - ``ring`` (records in A, A+1 and A+2 of a restart)
   * - E2
     - What a restart does to events taken before it was not stated. A restart
       drops the events in D to G and keeps F1 and D's input, which release 1.1
       does too.
     - minor (specification)
     - Stated in Halt on the first violation and Restarts and unchecked loads.
     - ``ring`` (restarts and trace resets 0 to 8 cycles after the halting
       record)
   * - E3
     - After a ring reset, STATUS reads 0x15 (0x1D in TSO) for a few ring
       cycles from a snapshot taken before the defaults arrive, while CONTROL
       reads 0.
     - minor (specification)
     - Stated in Each reset alone and in the interface.
     - ``ring`` (ring reset while halted), ``reset_crossing``
   * - E4
     - A transfer in flight when a ring reset starts can still be applied. Halt
       0 in it releases a halted checker, halt 1 can halt a running one, until
       the defaults arrive.
     - minor (specification)
     - Both outcomes stated in Each reset alone.
     - ``reset_crossing`` (reset at L-1 to L+2 of a launch carrying halt 1 and
       halt 0)
   * - E5
     - The first transfer after a ring reset was given only as a range. It
       leaves at the third ring edge, always with the defaults, and a write
       rides the second.
     - minor (specification)
     - Exact launch stated in Each reset alone and the interface.
     - ``reset_crossing`` (CONTROL written 1 to 6 ring cycles after the reset)
   * - E6
     - A snapshot taken in a one-cycle halt shows STATUS bit 4 at 1 while the
       checker takes records.
     - minor (specification)
     - Stated in Halt on the first violation.
     - ``ring`` (placed with a trace reset). Not seen for a restart or halt 0,
       where the snapshot never lands in that cycle at the bench's clocks.
   * - E7
     - ``snapshot_word`` has no reset, so the first valid snapshot after a core
       reset needed stating.
     - minor (specification)
     - Counter snapshot states that bit 0 is set only by a snapshot launched
       after the reset, and when a stale one can show.
     - ``ring`` (core reset while halted), every run's STATUS check
   * - E8
     - How the new flops join the scan chains, their clocks and padding was not
       shown.
     - note
     - ECO edit: scan flops in their clocks' chains, clocks from the synthesis
       clock nets, padding kept.
     - ``make check-scan``, ``check-floorplan`` and ``rules-report`` on the ECO
       block, sign-off ``equiv``
   * - E9
     - The new crossing bits need the constraints of their words.
     - note
     - The crossing entries and constraints name the words, which cover the new
       bits.
     - sign-off ``crossings`` and ``slack`` on the ECO block
   * - E10
     - The configuration word was written in reversed order.
     - minor (specification)
     - Bit numbers given in Configuration crossing.
     - ``ring``, register-map check
   * - E11
     - The text said a restart keeps ``cfg_halt``, but a core reset clears it.
     - minor (specification)
     - Reworded.
     - ``ring`` (core reset while halted)
   * - E12
     - A record k cycles before ``cfg_halt`` falls pauses intake for k cycles,
       not one.
     - note
     - The specification's wording was already exact.
     - ``ring``
   * - E13
     - The count of 7 and the halt on a dropped record rest on ``ev_valid`` and
       ``ev_class`` coming from V, unqualified by the log.
     - note
     - Confirmed in the RTL.
     - ``workload`` (exactly 7 from a full FIFO), ``log``
   * - E14
     - A pop skipped for one cycle inside a run of pops was new.
     - note
     - The FIFO does not read ahead, so it leaves a one-cycle gap.
     - ``ring`` (restart cycle sweep, checked against the model)
   * - E15
     - A trace reset while halted starts from a full FIFO.
     - note
     - No change needed.
     - ``ring`` (trace reset while halted)
   * - E16
     - Waiting for ``core_halted`` at 0 after halt 0 could read a snapshot from
       before the halt.
     - minor (specification)
     - Safe host order stated in Halt on the first violation and the interface.
     - the bench follows it in every run
   * - E17
     - A ring reset clears ``cfg_word`` before the acknowledge, which the
       crossing text did not cover.
     - note
     - Configuration crossing states the 5.7 ns margin.
     - ``reset_crossing``
   * - E18
     - Where the ECO's patch lives.
     - note
     - In ``eco/``, applied by make to a copy.
     - ``make signoff`` (record 018)
   * - E19
     - The ECO adds core-clock paths that release 1.1 never timed.
     - note
     - Timed in the ECO block's sign-off.
     - sign-off ``slack``, ``make eco1-report`` (record 018)


Release 2.0: spare cells and revision
=====================================

The spare plan of release 2.0 was reviewed before the layout was final, by one
reviewer who got only the requirements, the specification's floorplan, scan,
register and spare sections, and the spare report and group list of a trial
layout. The reviewer worked four cases through the plan: an ECO of ECO 1's size
in the ring node, a fix that needs a flop on ``clk_ring`` or behind a clock
gate, a fix beside the graph matrix, and the revision step. Findings R1 to R23
follow. Six were errors, and each of them changed the flow, the spare report
or the text before the final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - The text built NOR3 as a NAND2 of a NOR2 and an inverter, which is OR3.
     - error (specification)
     - NOR3 is a NOR2 whose first input is an inverted NOR2.
     - Spare cells and revision, Groups
   * - R2
     - The target of 16 gates counted ECO 1 before its gates are built from
       spares, where it takes 22 cells, 12 of them inverting.
     - minor (check)
     - The report counts ECO 1 as built: 7 flops, 3 NAND2, 4 NOR2, 12 inverting
       cells (NAND2 and NOR2 with joined inputs count), 2 AO21 or AO22, 1 OAI22.
     - ``make spare-report``
   * - R3
     - Which group holds which of the alternating masters was not listed.
     - minor (report)
     - The report lists each group's masters and counts AO21, AO22 and OAI22
       near each unit.
     - ``make spare-report``
   * - R4
     - The ring node passed with 13 flops of any clock, and only 4 spare flops
       in the block were on ``clk_ring``.
     - error (flow)
     - Each ring-node group carries two ``clk_ring`` flops and one ``clk_core``
       flop, each FIFO group two ``clk_trace`` flops, and the report needs 7
       flops on each ring-node clock.
     - ``make spare-report`` (8 on ``clk_ring``, 9 on ``clk_core``)
   * - R5
     - A group can count for more than one unit.
     - note
     - The text says the targets hold for one fix at a time.
     - Spare cells and revision, Placement
   * - R6
     - A full group lay 29.8 um from its unit's mean, against the 20 um of the
       text, because the unit moves after the first placement.
     - error (specification)
     - The text now places groups from the first placement's mean, and the
       report judges the 30 um reach on the routed DEF.
     - ``make spare-report``
   * - R7
     - The slack and route detour of a fix were not addressed.
     - note
     - The metal-only stage times both modes at both corners and reruns the
       rules report on the reserved M7 tracks.
     - ``make metal1`` (record 021)
   * - R8
     - Spare flops have no reset.
     - minor (specification)
     - A reset value takes a gate on ``D`` from the domain's synchronized reset.
     - Spare cells and revision, Connections
   * - R9
     - A register behind a clock gate has no spare equivalent.
     - minor (specification)
     - Hold mux from an OAI22 and two inverters, given in the text.
     - Spare cells and revision, Connections
   * - R10
     - A fix that adds a crossing needs two flops on one clock close together.
     - minor (flow)
     - The ring-node and FIFO groups have two flops on their slow clock, and
       the crossing goes into the fix's sign-off configuration.
     - ``make spare-report``
   * - R11
     - Over the graph matrix only small groups are near, with no AO22, buffer
       or high tie.
     - note
     - A constant 1 comes from any unused NAND2, NOR2 or inverter, as the text
       now says. The matrix's closure path is not a metal-fix target.
     - Spare cells and revision, Groups
   * - R12
     - Three cover sites fell on a macro or in its halo, and legalization moved
       those groups 11 to 15 um.
     - error (flow)
     - A site within 3 um of a macro moves out across the nearest edge. The
       largest move is now 12.6 um, for a group sited in the 4 um channel
       between the store table and the register files, and the median 3.0 um.
     - ``make spare-report`` (coverage)
   * - R13
     - The register text gave release 1.2's ID.
     - error (specification)
     - ``ID`` has a field table, and each release's value.
     - ``ring``, ``make register-map-check``
   * - R14
     - What follows revision 15 was not said.
     - minor (specification)
     - The field counts 14 releases after 2.0, and a 16th needs a wider field.
     - Spare cells and revision, Revision
   * - R15
     - A revision twin taken for a fix's logic would flip with the next step,
       and a step that does not disconnect the old tie cell shorts the bit.
     - minor (specification)
     - Twins are reserved for the revision, and a step disconnects the old cell
       first. The report checks each twin's value and place.
     - ``make spare-report``, ``make metal1``
   * - R16
     - A revision step needs an RTL patch, or the proofs expect the old ID.
     - note
     - The metal-only stage's trial has ``eco/metal1_revision.patch``, and its
       sign-off compares the layout with the patched copy's synthesis.
     - ``make metal1-signoff``
   * - R17
     - "Outputs open" conflicted with the spare flops' chain links, and the
       chain lengths predated the spares.
     - minor (specification)
     - Each flop pin is listed, spares come before stitching, and the scan
       section gives the new chain lengths.
     - ``make check-scan``, ``make check-floorplan``
   * - R18
     - Unused spare gates cannot be tested.
     - note
     - Left out of any fault count, as the text says.
     - Spare cells and revision, Connections
   * - R19
     - Whether the spares count in the size, utilization and power figures was
       not said.
     - minor (specification)
     - The planned size and starting utilization leave them out. The clock and
       power figures include them.
     - README, record 021
   * - R20
     - Spare flops sit up to 295 um of wire from the clock entry.
     - note
     - Insertion delay and skew are judged with them as sinks.
     - sign-off ``clocks``, ``make clock-report``
   * - R21
     - How the equivalence proofs see spare flops was not said.
     - minor (specification)
     - With ``scan_en`` at 0 they are unobservable, and the proofs pass with
       them in.
     - ``make equivalence``, sign-off ``equiv`` and ``rtl``
   * - R22
     - Spare flops are not dont-touch, and the base layers must rebuild exactly.
     - note
     - No flow step removes a flop. The flow has no random step, and the frozen
       check of the metal-only stage compares every cell and its place.
     - ``make metal1-signoff`` (frozen ``base_layers``)
   * - R23
     - The report's thresholds and what counts as a wrong connection were not
       given.
     - minor (specification)
     - Given in the text.
     - Spare cells and revision, Placement


Release 2.1: the resume flag
============================

Release 2.1 changes the configuration crossing and the halt in metal alone, so
its fix plan was reviewed before the edit was final, by one reviewer who got
only the requirements, the specification's sections Halt on the first
violation, Configuration crossing and Spare cells and revision, and the fix
plan. No RTL, netlist, spare report or layout was read, so the reviewer marked
the findings that depend on them as questions, and they are answered here from
the RTL patch (``eco/release21_resume.patch``), the edit and release 2.0's
spare report. Findings R24 to R47 follow in the reviewer's order. Two of them
were errors in the plan's outcomes and one in its cell list. The rest were gaps
in the text, questions and risks.

The directed run ``halt_resume`` runs on release 2.1's patched copy, whose
``ring`` run calls the same cases, so the sign-off's bench covers them too.
``make release20-resume-weakness`` runs it on release 2.0's RTL, where it must
fail. ``make release21-signoff`` covers the equivalence of the
edited layout with the patched copy's synthesis, the crossings and timing in
every mode and corner. The equivalence check passed. The other runs named below
are listed without an outcome where none has been recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R24
     - Halt written 1, 0, 1 with a launch edge between the two writes. The
       transfer carries halt 0 and the resume, and halt 1 follows one round
       trip later, so the core runs with halt off for one launch period (about
       27 core cycles) and a violation then is logged but does not halt it.
       The plan said the transfer carries halt 1. With launches every third
       ring edge, writes on consecutive ring cycles meet this in one phase of
       three, and writes three or more ring cycles apart always.
     - error (plan)
     - The window is stated in the specification (Going on after a halt) and
       the interface's table. It is not closed by a write-one RESUME field in
       ``CONTROL``, so the register map stays as it was. No event is lost and
       the checker is armed again one round trip later.
     - ``halt_resume`` (halt 0 then 1 at three launch phases, 1, 2, 4 and 8
       ring cycles apart, with the next violation's halt checked),
       ``make release20-resume-weakness``
   * - R25
     - Two falls of halt on either side of a launch edge give two resumes
       about one round trip apart, and the second releases a halt that the host
       has not seen. Whether a pair of writes gives one or two depends on a
       phase that the host cannot see.
     - minor (specification)
     - Configuration crossing states the rule per launch edge. The host writes
       a second resume only after the read that confirms the first (Going on
       after a halt, and the interface).
     - Not covered: two resumes and falls merged into one are not simulated.
   * - R26
     - A resume while the checker is not halted is not "no effect". It
       releases any halt that forms between the write and A+1. Ways in: a
       resume written while the checker runs, a flush after the host read the
       halt, a restart in one transfer with a fall in its launch cycle riding
       the next, and a core reset while the ring-side flag waits.
     - error (plan)
     - The specification states that a resume releases whatever halted state
       exists at the end of A+1, lists the four ways in, and gives the host's
       rule (resume only after a ``STATUS`` read with bits 0 and 4 at 1, and
       not after a restart or core reset of its own since). The flush race
       stays and is stated.
     - ``halt_resume`` (a resume written while the checker runs, in two
       phases, a core reset at eight offsets over a launch period, a resume
       with a restart). Not covered: a flush around a resume, and a halt that
       forms after the write and is released.
   * - R27
     - The host cannot tell that a resume has been applied. There is no
       ``STATUS`` bit, and bit 4 at 1 reads the same in a stale snapshot and
       after a new halt.
     - minor (specification)
     - No bit is added. The 200 ns read is derived once, in Going on after a
       halt (92 ns to the core and 100 ns of shadow age), and given in the
       interface.
     - Not covered: ``STATUS`` is not read in the resume trials.
   * - R28
     - Records in A and A+1. The plan's rule agrees with the equation, and the
       cases arise only from the races of R26, because a halt that the host
       has seen drained long before.
     - minor (specification)
     - Rule and reason stated in Going on after a halt.
     - ``halt_resume`` (a halting record in A-2 to A+2, and records in A and
       A+1 while halted)
   * - R29
     - A resume and a restart in one transfer. Both act in A+1 and the
       restart wins.
     - note
     - The plan was right. Stated in the specification and the interface.
     - ``halt_resume`` (a restart and a resume in one transfer, with the record
       in A-1 and in A)
   * - R30
     - Enable written 0 while halted, then a resume. The state clears but
       intake stays stopped, and only a restart lets the checker go on.
     - minor (specification)
     - Stated in both lists of Halt on the first violation and Going on after
       a halt, and in the interface's table.
     - Not covered: a resume with enable at 0 is not simulated.
   * - R31
     - A ring reset in mid-transfer. The transfer is applied or dropped, and
       the defaults that follow end the halt and disable the checker either
       way.
     - note
     - The plan was right. Stated, with bit 4 and the flag named (R36).
     - ``halt_resume`` (a ring reset from one ring cycle before the launch to
       two after it, with the resume in flight), ``reset_crossing``
   * - R32
     - A core reset in mid-transfer clears the halt, and the first transfer
       after it is a restart, so its resume does nothing. The plan missed only
       the waiting flag of R26.
     - note
     - Stated in Going on after a halt.
     - ``halt_resume`` (a core reset at eight offsets over one launch period,
       not aligned to each reset's launch phase)
   * - R33
     - Halt written from 1 to 0 and left there behaves as in release 2.0 in
       both phases.
     - note
     - No change. Stated.
     - ``halt_resume`` (the halt 0 then 1 sweep, in the phases where a
       transfer carries halt 0)
   * - R34
     - ``cfg_word[4]`` must be held from the request toggle until the
       acknowledge, and its reset must match the RTL.
     - question
     - The AO22 of ``cfg_word[4]`` takes release 2.0's own ``cfg_launch`` net
       and its hold term ``!cfg_launch & !ring_reset``, which hold bits 3:0,
       so bit 4 loads, holds and clears with them.
     - ``make release21-signoff`` (equivalence and crossings). The word's
       stability in flight is not simulated apart from the sweeps.
   * - R35
     - The restart flag was said to go out with every transfer, which read as
       a flag that rides twice. For the resume that would give two resumes.
     - minor (specification)
     - Configuration crossing states for both flags that each moves into the
       word at a launch edge and rides exactly one transfer.
     - ``halt_resume`` (each sweep case checks one resume per fall). Several
       falls before one launch: not covered.
   * - R36
     - A resume from a word captured after a ring reset is impossible only if
       ``cfg_resume`` comes from the same reset-gated ``cfg_apply`` as
       ``cfg_halt`` and ``cfg_word[4]`` clears with the other bits.
     - question
     - Both hold. The RTL patch forms ``cfg_resume`` from ``cfg_apply``, the
       edit's NOR2 reads that register, and ``cfg_word[4]`` clears through the
       hold term of R34. The ring reset paragraph names bit 4 and the flag.
     - ``make release21-signoff`` (equivalence), ``halt_resume`` (ring reset
       sweep), ``reset_crossing``
   * - R37
     - The plan's cell list does not close. It had no gate for
       ``control_write``, for the flag's ring reset, for ``!launch`` or for
       the core side's inverted selects.
     - error (plan)
     - The edit reads release 2.0's nets that already carry
       ``!control_write`` with the ring reset folded in, ``cfg_launch``,
       ``!cfg_launch & !ring_reset``, ``cfg_transfer`` and its inverse, and
       the violation record. With them the 14 spares close, and every input of
       a used gate is on a net of the function. The cells and their functions
       are tabled in Spare cells and revision.
     - ``make release21-signoff`` (equivalence), ``make spare-report`` on
       release 2.1's DEF (used cells wired whole). The four-state reset check
       on release 2.1's netlist: not covered.
   * - R38
     - Whether spare_06 is a ring-node group on the right clock, which groups
       hold the OAI22, AOI22 and OA21 masters, and how far apart they are.
     - question and risk
     - spare_06 is a full group with two flops, its first on ``clk_core``, and
       counts for the ring node. spare_03 and spare_06 lie 19 and 18 um from
       the ring node's mean place and 13 um apart, and they hold the OAI22 and
       the AOI22. spare_35 holds the OA21 beside ``core_halted``'s old
       next-state logic. The capture mux stays in spare_06.
     - ``make spare-report`` on release 2.1's DEF, timing in
       ``make release21-signoff``
   * - R39
     - The crossing's constraint and grouping may be matched by register
       names, which the spare flops do not have, leaving the new path
       untimed.
     - risk
     - The 1.0 ns bound covers every path between two clocks, not names. The
       release's sign-off configuration names ``spare_03_sdfhx1_0`` and
       ``spare_03_sdfhx1_2`` in the configuration word's crossing.
     - ``make release21-signoff`` (crossings). A run with the crossing entry
       removed: not covered.
   * - R40
     - The new paths are one gate long between leaf clusters of different
       groups, so hold at the fast corner is at risk, and the OA21 adds to the
       record to ``core_halted`` path.
     - risk
     - Timed after the edit. The edit's own report gives 169.4 ps of setup
       slack at the slow corner and 12.4 ps of hold slack at the fast one in
       the functional mode, with no slew, capacitance or fanout violation, and
       no spare buffer was taken for hold. Release 2.0's slack of that path was not
       quoted.
     - ``make release21-signoff`` (timing in every mode and corner)
   * - R41
     - If ``core_halted`` sat behind a clock gate, an OA21 on ``D`` alone would
       not clock the clear.
     - question
     - ``core_halted`` is on an ungated clock leaf, so the OA21 is the whole
       change.
     - ``make release21-signoff`` (equivalence, and the testbench on the
       netlists)
   * - R42
     - After the fix the used flops carry data, the used gates may have tied
       inputs, the proof needs the new registers mapped, and the spare
       report's tie check fails for used cells.
     - risk
     - The used flops keep ``SI``, ``SE`` and their places in the chains. No
       used gate has a tied input. The equivalence check maps the four
       registers and passed. The spare report tells used spares from free ones
       itself, checks the free ones as before and the used ones for being
       wired whole, and must fail on bad copies of release 2.1's DEF. The project
       has no test pattern generation, so fault counts are not given.
     - ``make release21-signoff``, ``make spare-report``,
       ``make spare-report-faults``, scan shift through every chain
       (``make check-scan``) on release 2.1's netlist. Fault count: not
       covered.
   * - R43
     - With 8 ``clk_ring`` flops near the ring node in release 2.0, the fix
       leaves 6, short of ECO 1's 7.
     - risk and minor (specification)
     - Counted: 6 ``clk_ring`` and 7 ``clk_core`` flops remain within 30 um
       of the ring node, with ECO 1's gates. The pipeline control and the log
       lose nothing. The room from release 2.1 on is stated in Spare cells
       and revision.
     - ``make spare-report`` on release 2.1's DEF
   * - R44
     - Halt on the first violation lacks the new equation, the resume's
       timing, its cases, the host's wait and the snapshot case.
     - minor (specification)
     - Equation, timing and cases added, in Halt on the first violation and
       the new Going on after a halt. The snapshot paragraph names the
       resume's one-cycle case.
     - ``halt_resume``
   * - R45
     - Configuration crossing lacks the 5-bit word, the flag's rule, the time
       of ``cfg_resume``, bit 4 under ring reset and the older word widths.
     - minor (specification)
     - Word tabled with a Since column, and the rest stated.
     - ``halt_resume``, ``reset_crossing``
   * - R46
     - Spare cells and revision lacks the taken cells, which statements hold
       for unused spares only, the report's check of used cells, the room and
       revision 2.
     - minor (specification)
     - All added. ``ID`` reads 0x4D43_0249, with bit 0 on its low twin and bit
       1 on its high twin.
     - ``make spare-report`` on release 2.1's DEF, the ``ring`` run's ``ID``
       read and ``make register-map-check``, ``make gds-compare`` (base
       layers against release 2.0)
   * - R47
     - The rule that the host waits two round trips before writing halt 1
       again must stay for releases 1.2 and 2.0, with the 4-bit word.
     - minor (specification)
     - Kept in Going on after a halt and the interface, for releases 1.2 and
       2.0 only, with the word's history in Configuration crossing.
     - ``make release20-resume-weakness``

Release 3.0: the recovery of release 2.0's repair margin
========================================================

Release 3.0 is laid out anew in release 2.0's slot, so its recovery plan was
reviewed before the final layout, by one reviewer who got only the
requirements, record 021's measurements and the plan: the measurements of
release 2.0, the reach matrix held as an array, the second global placement
without timing weights, the scan chains stitched again by clock leaf after the
tree, the synthesis path margins on the counters and the clock-gate enables,
and the repair margins from a budget. Findings R48 to R58 follow in the
reviewer's order. Three were errors in the plan, four were gaps and four were
notes. Every fix went into the layout that was signed off (record 023).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R48
     - The array's flops overlap in every placement row. A scan flop is
       1.35 um wide, 1.458 um with its padding, and the plan's row pitch is
       1.134 um, so the 73 flops of one column need 106 um of an 83 um row and
       the legalizer breaks the array up.
     - error
     - Odd rows sit one placement row higher, so flops in one placement row
       stand 2.268 um apart.
     - The place stage's log and the routed DEF: row index against x and column
       index against y both correlate at 1.00 after legalization. Rules report
       (padding on every listed cell).
   * - R49
     - Every standard cell must be within 20 um of a spare group, and the
       array's inner 43 by 38 um lies farther than that from anything outside
       it. The plan leaves no room for groups inside the array, and the array
       fills the 30 um band west of the log.
     - error
     - The spare groups are sited after the first global placement, among the
       held array, and legalized with it. Where fewer than the plan's 50 groups
       already cover every cell, the rest are sited farthest-first too.
     - ``make spare-report`` on release 3.0's DEF: 50 groups, 538 cells,
       coverage within 20 um, room at the ring node, the pipeline control and
       the log, seven or more free ``clk_ring`` flops at the ring node.
   * - R50
     - The 10 ps hold margin leaves out the 2.6 ps that routing took after the
       last repair on release 2.0. With the 3.6 ps gap to sign-off, hold at FF
       ends near +3.4 ps, below the +5 ps target.
     - error
     - Hold repair margin 12 ps (5 + 4 + 2.6, rounded up) and the post-route
       ECO's hold margin 10 ps, both in the budget of the specification's
       clocking section.
     - Sign-off slack and the goals on hold at FF in both modes (at least
       +5 ps).
   * - R51
     - The setup margin comes from the lowest 1% of all endpoints and from
       release 2.0's near-critical paths, which are not the paths near the
       margin in release 3.0 (the matrix loop, repaired from -501 ps).
     - gap
     - The budget was measured again on the first 3.0 layout with the array,
       endpoint by endpoint (``make margin-budget``): all 4,815 endpoints within
       200 ps read 4.3 ps or more better at sign-off than in the flow, and
       near-critical hold endpoints at most 3.4 ps worse. The margins stand.
     - ``make margin-budget`` (record 023), sign-off slack, the goal on setup
       at SS (at least +80 ps).
   * - R52
     - The array's congestion, power and IR drop are not measured. The first
       trial had one global-route cell at 110%, and the array holds 5,324 flops
       in a quarter of the core.
     - gap
     - With the rows staggered (R48) the tightest global-route cell is at 104%
       and none of the die is above 100%. Power and IR drop are measured on the
       signed-off layout.
     - Sign-off routing, power and IR drop, and the goal on power (at most
       69.3 mW).
   * - R53
     - The restitch changes each chain's order and last flop. Every link
       inverts, so the values that integration's test patterns load change,
       while a flush through the chain still passes.
     - gap
     - The chains keep their flops, ends' ports and first flops. Their new
       order, with each flop's place, goes to integration with the hand-off,
       and the integration notes say that the test patterns must be generated
       again for release 3.0.
     - ``make check-scan`` on the final netlist (every chain shifted through),
       the hand-off's scan chain list and the integration notes.
   * - R54
     - A row of synchronizer pairs can straddle two clock leaves, and grouping by
       leaf could split a pair.
     - note
     - The restitch moves units, not flops: a synchronizer's two stages are one
       unit from the first stitching, grouped by the first stage's leaf, and
       are never split.
     - Sign-off crossings (no chain ends on or enters a first stage out of
       order).
   * - R55
     - The enable margin of 100 ps is below the 140 ps by which a gate's clock
       led its leaves, and no synthesis margin shortens the wire to the gate.
     - note
     - The margin on every clock-gate enable is 140 ps. The wire is left to the
       repair, which the budget's 85 ps margin covers.
     - Sign-off slack in the functional mode, the worst path being reported in
       record 023.
   * - R56
     - A run can read SIGNOFF PASS and still miss every 3.0 target, since the
       locked limits are looser.
     - gap
     - Each target is a goal of the sign-off configuration, with its derivation
       beside it.
     - Sign-off goals.
   * - R57
     - The first trial does not stand for the plan: it ran at other margins,
       without the synthesis margins or the post-route ECO.
     - note
     - The targets are judged on the signed-off layout alone, which has every
       step.
     - Record 023.
   * - R58
     - The array has 5,329 places and the plan counts 5,324 flops.
     - note
     - Synthesis removes five diagonal bits that nothing reads: rows and
       columns 6, 7, 10, 11 and 72 of the diagonal. Their places stay empty, and
       the array script fails if it finds no matrix flop.
     - The place stage's log (5,324 bits held).


Release 4.0: the compact slot
=============================

The floorplan plan for the chip's smaller slot was reviewed before the final
layout, by one reviewer who got the requirements, record 023 and the plan (the
issue's targets and the first draft of the specification's Compact outline,
which then described three columns of two register files with the matrix at
release 3.0's pitch). The reviewer looked for what the smaller slot could
break. Findings R59 to R72 follow in the reviewer's order: two errors, seven
gaps and five notes. The layout that was signed off (record 024) is floorplan
3, which took the fallback that R71 asked to judge at global route, so several
findings are answered by that choice as well as by their own fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R59
     - Release 3.0's matrix area was already 63% cells with a tightest
       global-route cell at 104%. With less room outside, the cells outside the
       array go from about 30% to 42%, and the column nets must cross the array
       from the band.
     - gap
     - Floorplan 3 keeps the stacks over the matrix and packs the matrix at
       0.81 um per column, so the row terms shorten. The congestion of each
       trial was compared region by region with release 3.0's.
     - Global route of floorplan 3: tightest cell 99%, none of the die above
       100%, no overflow. The density by region in record 024.
   * - R60
     - East of the register files the open area falls to about 1,790 um2 in the
       three-column plan, and the log's west-facing pins open into a 13.5 um gap.
     - gap
     - Floorplan 3 keeps release 3.0's two columns, so 58.5 um of width stays
       east of them, and the log sits below the stacks' lower edge.
     - Global route (tightest cell 99%) and the density by region in record 024.
   * - R61
     - The trace pins were spread over 28 um, but the channel between the
       macro columns is 20 um, so about 37 pins lay over the macros.
     - error
     - The trace pins are packed over the channel (die 34.5 to 53 um).
     - ``make pin-places`` (order kept), sign-off's frozen pin order and
       routing checks.
   * - R62
     - The violation pins sat east of the log, whose pins face west, so every
       violation net, ``viol_ready`` on the worst path among them, crossed the
       macro.
     - gap
     - The violation pins sit just above the log (die 109 to 126 um), the ring
       pins above them.
     - Sign-off slack: ``viol_ready`` into the skid gates +139.6 ps at SS, the
       violation stream's port paths +169.4 ps.
   * - R63
     - "M8 straps over the macros unchanged" cannot hold once the macros move,
       leaving macro supplies open.
     - error
     - The plan's wording was wrong, not the grid: the macro grid finds every
       macro by its master and lays its M8 straps over it wherever it sits. The
       text now says so.
     - Sign-off grid check (every supply pin on its net, each net in one
       piece) and IR check.
   * - R64
     - The grid was scaled from release 3.0, not derived for 3% per rail, and
       the rails' share of the drop was not shown.
     - gap
     - The specification derives the drop as the strap's part and the rails'
       part and keeps the pitch and width.
     - Sign-off IR drop: 2.31% on floorplan 3 (release 3.0: 2.31%).
   * - R65
     - No measured insertion backs the clock-reach claim, the root has 12.7 um
       under the store table, and the trunk share is at risk.
     - gap
     - The tree keeps release 3.0's settings, with release 3.0's measured
       insertion given in the specification.
     - Clock report: 275.9 ps at SS, skew 23.8 ps. Rules report: trunks 97.2%
       on M6 and M7.
   * - R66
     - Hold after denser placement: the routing loss in the hold margin came
       from release 2.0, and hold buffers after routing get fewer free sites.
     - gap
     - The chains are stitched again by leaf on the new tree, and the margin
       budget was measured on the compact layout.
     - Margin budget (record 024): routing took 1.5 ps of hold, and the
       post-route repair added no buffer. Sign-off hold +9.4 ps in both modes.
       Scan shift through all eight chains.
   * - R67
     - No spare sites are derived, and the log's and ring node's full groups
       and seven free ``clk_ring`` flops must fit a small north-east region.
     - gap
     - The groups are sited farthest-first on the compact layout as before,
       and floorplan 3 leaves the north-east region its first-outline room.
     - Spare report: 50 groups, 538 cells, largest distance 15.8 um, room for a
       fix of ECO 1's size at the ring node, the pipeline control and the log,
       and its bad copies.
   * - R68
     - The new die is 475.45 reserved-track periods wide, so the pattern ends on
       a partial period.
     - note
     - The tracks keep their offset from the west die edge, which the
       specification and the integration notes state: the chip places the
       block's west edge on a period and keeps it unmirrored.
     - Rules report (475 reserved tracks, no block shape within 0.048 um) and
       the LEF read-back.
   * - R69
     - The plan mixed die and core coordinates (12.7 um, not 13.7, under the
       store table) and put the fallback's density at 83%.
     - note
     - Figures are in core coordinates unless marked. The fallback's measured
       density is 76%.
     - Floorplan check on the placed and routed DEF.
   * - R70
     - Scaled pin places fall off the M5 tracks and two pins 0.096 um apart
       end up 0.089 um apart.
     - note
     - ``scripts/pin_places.py`` puts every place on a track, at least two
       tracks apart, pushing neighbours forward in order, and fails if an
       edge's order changes or a pin leaves its edge.
     - ``make pin-places``, sign-off's frozen pin order.
   * - R71
     - The 0.81 um column pitch was set aside on a density estimate, not at
       global route.
     - note
     - It was taken through global route and routing, and became floorplan 3.
     - Record 024.
   * - R72
     - The floorplan check does not know the new places, orientations, log
       position or utilization.
     - note
     - The check takes its utilization target from the sign-off configuration
       in use, wants the log on the east edge above the matrix, and runs on the
       routed DEF as well.
     - ``make check-floorplan``, ``check-floorplan-final`` and
       ``check-floorplan-faults`` (the flipped log is caught).


Release 5.0: macro clock gates
==============================

The plan to gate each SRAM macro clock pin was reviewed before the final layout,
by one reviewer who got the requirements, record 024 and the plan (the job's
targets and the first implementation choices: ``ICGx8DC`` gates inside the SRAM
wrappers, the enables, the gate placement, the clock tree and the prediction
method). The reviewer looked for what gating the macro clocks could break.
Findings R73 to R80 follow in the reviewer's order: one error, four gaps and
three notes. The reviewer also found no lost or added access in the plan, no
change in scan shift, under 2 ps of skew from the gate's scaling between SS and
FF, and no change at the FIFO's pointer crossings.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R73
     - The plan counts 24.0 mW of fixed macro power, with both FIFO macros at
       the order table's 3 mW, while the requirements give 2 mW per FIFO macro
       (22.0 mW). Taken as fixed beside a separately counted signal-pin
       energy, the goal could be 2.0 mW loose.
     - error
     - The fixed part is what sign-off adds, the locked limits' 24.0 mW, in
       both release 4.0's measured figure and the prediction, so the goal is
       not loosened. The prediction splits each instance's measured power
       into locked, leakage, clock-pin and signal-pin parts and fails unless
       they add up to sign-off's macro group. The limits' 3 mW for the FIFO
       macros is 1 mW per macro above the requirements' static drop figure,
       which makes the drop check stricter. It is listed as an open item
       in the README, because the limits are locked.
     - ``make macro-prediction`` (57.489 mW, equal to sign-off's group), the
       specification's Macro clock gates.
   * - R74
     - A gate left open costs (1 - duty) x 2.42 mW, so the goal's 0.56 mW of
       room misses an open gate on a pin enabled on more than about 77% of the
       core cycles, and every FIFO write gate.
     - gap
     - The clock report traces each gate's enable and test enable through
       buffers and inverters on the routed netlist and fails unless they are
       its macro port's own enable and ``scan_en``.
     - ``make clock-report`` (14 gates right) and ``clock-report-fault`` (the
       FIFO write gate's enable on a high tie cell fails).
   * - R75
     - Where a gated clock net's activity is not taken from simulation, the
       timer derives it from the enable's statistics and over-reads by up to
       0.30 mW per pin.
     - gap
     - Sign-off annotates every pin from its gate-level workload run and lists
       the pins that it could not annotate.
     - Sign-off power: no pin left unannotated; measured against predicted
       power per instance in record 025.
   * - R76
     - A mutant that forces a gate's enable on changes no port, so the
       locked bench can never kill it.
     - gap
     - Sign-off's own mutant analysis judges such mutants as every other, and
       a survivor is listed with its reason. The draw and the design stay as
       they are. A mutant that narrows an enable loses accesses, which the
       bench and the access check see.
     - Sign-off mutants and ``make check-mutants``, record 025.
   * - R77
     - Skew within 80 ps is the only balance target for the gated branches,
       so a tree that left every macro pin a gate delay late would pass while
       the paths out of the macros lose about 40 ps.
     - gap
     - The macro clock report gives each macro pin's arrival at SS and FF
       beside the registers', and the paths out of and into each macro, at
       the tree stage, after the repair on the global routes and on the
       routed block. The tree runs through the gates and balances the macro
       pins with the registers.
     - ``cts_macro_clocks.rpt``, ``global_route_macro_clocks.rpt`` and the
       clock report, record 025; sign-off setup and hold.
   * - R78
     - FIFO to decode, not the order-table loop, is the tightest macro path
       in record 024, and the FIFO read gate's enable ``pop`` is combinational.
     - note
     - Both were read first at the tree stage and after the repair on the
       global routes. The FIFO read gates' enables have over 460 ps of setup
       slack and the paths out of the FIFO macros over 700 ps, so ``pop`` is
       kept as it is.
     - ``global_route_macro_clocks.rpt``, record 025.
   * - R79
     - The gate's 2.592 um is its width (48 sites on one row), not a height,
       and with four signal pins it takes padding.
     - note
     - Corrected. The padding goes by master before the first placement, so
       the gates are padded like every cell with four or more signal pins.
     - Rules report, padding on every listed cell.
   * - R80
     - The synthesis margin on ``*.u_icg/ENA`` covers the new gates only if
       their cell is named ``u_icg``.
     - note
     - ``macro_clock_gate`` names its cell ``u_icg``.
     - Synthesis log, path margins on every gate's enable.

Three faults of the plan were found by a reading of it before the review, and
were fixed in the plan itself:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Fault
     - Fix
     - Covered by
   * - An ``ICGx1`` driving a 25 fF macro pin gives about 290 ps of transition
       at SS, against the 60 ps clock-pin limit.
     - The macro gate is an ``ICGx8DC`` (48 ps at 30 fF), and the tree builder
       puts a buffer of its own after it.
     - Clock report, slew at each macro clock pin at the tree stage and on the
       routed block.
   * - The RTL freeze read setup at placement, where clocks are ideal and a
       gate in the clock path shows nothing.
     - The freeze reads setup on the global routes after the tree stage's
       repair, with propagated clocks.
     - ``global_route_summary.rpt`` and the macro clock report, record 025.
   * - A power goal with a wide allowance would pass a gate left open.
     - The goal is the prediction plus 0.5 mW, and R74's netlist check covers
       the pins whose open gate costs less.
     - Sign-off power goal, ``clock-report-fault``.


Release 5.0 hand-off: power in other traffic and the README
===========================================================

The plan of record 026 had five findings before its work began (T1 to T5), and
each was part of the plan that was carried out. The power runs and the new
README were then reviewed by reading, by one reviewer who got the requirements,
the job's targets and the commits, and who looked first for the commonest faults:
a window that does not match its run, a stress run that misses pins or never
reads the log, a figure without its run, and an open item lost in the move.
Findings R81 to R94 follow, two errors, three gaps and nine notes. The reviewer
found every run's window equal in the testbench, the duty tables and sign-off,
all fourteen pins enabled in the stress run, the log read, the figures equal
across the documents and the reports, and no open item lost.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - T1
     - Power and drop in other traffic must be sign-off's own figures, not an
       own analysis.
     - plan
     - Each traffic has a configuration that includes the locked limits and
       release 5.0's settings and runs ``--only power,ir`` with its own
       ``--out``. The own scripts only split and compare sign-off's figures.
     - ``make power-runs``: four runs, power and drop passed in each.
   * - T2
     - The duty and prediction scripts must take the run, its window and the
       RTL, and the stress run must show every pin enabled and the log read.
     - plan
     - ``make macro-duty`` and ``macro-prediction`` take ``TRAFFIC`` or the
       design file, run and window, and the tree. The stress table requires
       every pin enabled, and the stress run checks that records left the log.
     - ``make power-duties``, ``power-duty-fault``, ``power-bench-fault``,
       stress run (113 records held when the host rose).
   * - T3
     - The README's length must follow from the parts it must hold.
     - plan
     - The README holds the required parts, one line per open item, and points
       to ``doc/open_items.rst`` and ``doc/release_history.rst`` for the rest.
     - README, 9,999 characters.
   * - T4
     - The power table must state its corner, mark its estimates and separate
       the locked macro powers.
     - plan
     - The table's title gives TT and the estimate, and the locked powers have
       a row of their own.
     - ``doc/traffic_power.rst`` (``make power-table``).
   * - T5
     - The bound must be built from the stress run, not from release 4.0's
       figure.
     - plan
     - The bound takes the stress run's power outside the macros and clocks
       every macro on every edge from its Liberty, and the table generator
       fails unless that power equals the stress run's.
     - ``make macro-prediction TRAFFIC=stress``, ``make power-table``.
   * - R81
     - Record 026 claimed a fresh-clone run of ``make power-traffic`` that had
       not finished when it was committed, and gave 7 minutes for ``make gds``.
     - error
     - The record gives only what the clone finished, with its times from the
       clone's log.
     - Record 026, Release 5.0 rebuilt.
   * - R82
     - The README and the release history said that the commits after c15c950
       change only documents, while they add configurations, a testbench,
       scripts and a CI step.
     - error
     - Both now say that no RTL, constraint, flow script or layout changed,
       and name what was added.
     - README, release history.
   * - R83
     - The bound on the stress run's logic (68.75 mW) is below the same bound on
       the workload's (68.82 mW), whose logic draws 0.08 mW more.
     - gap
     - The job asks for the stress run's logic. The README, the integration
       notes and the table give both figures.
     - ``doc/traffic_power.rst``, ``build/macro_power/workload/prediction.tsv``.
   * - R84
     - The documents said that the stress run fills the log, while it holds at
       most about 110 of its 256 entries and drops nothing.
     - gap
     - The text now says that the records collect in the log and leave it.
     - Integration notes, Power, stress configuration.
   * - R85
     - The README marked only record 026's rows as estimates and gave the locked
       power in one power row alone.
     - gap
     - Every power, macro power and drop row is marked as an estimate, and each
       power row gives the locked 24.00 mW.
     - README.
   * - R86
     - The bound's gate term counts the gate's VDD groups alone and no buffer,
       and the bench's 1.112 ns core period reads the clock pins low, about
       0.06 mW together.
     - note
     - Both are stated beside the bound.
     - ``doc/traffic_power.rst``, ``make macro-gate-options``.
   * - R87
     - The access check of the power runs' testbench had no log from the
       committed target, and CI at HEAD was not recorded.
     - note
     - ``make check-macro-access`` and ``.ci/run`` ran at HEAD.
     - Record 026.
   * - R88
     - ``make macro-duty`` used the design file's run whatever more plusargs were
       given.
     - note
     - A run that differs from the design file's now fails.
     - ``scripts/macro_duty.py``.
   * - R89
     - ``make power-traffic`` relied on the order of its steps, and two bad
       copies passed on any failure.
     - note
     - The predictions depend on the duties and the table on the predictions,
       and every bad copy greps for its own message.
     - ``make power-faults``.
   * - R90
     - The stress run did not assert its purpose: both kinds of violation, and
       evictions on every set.
     - note
     - It fails unless never-written values and ordering cycles are raised and
       every set sees more addresses than it has ways.
     - Stress run; a copy with four addresses per set fails.
   * - R91
     - The table's leakage rows read as parts of the total, and the bound's
       clock network silently held the gates' extra power.
     - note
     - The rows read "Of which leakage", and the text says what the bound's
       clock row holds.
     - ``doc/traffic_power.rst``.
   * - R92
     - A "Closed since" row named an item that no open list held.
     - note
     - The row is removed.
     - ``doc/open_items.rst``.
   * - R93
     - ``make macro-gate-options`` was listed nowhere, and the run table had no
       row of record 026's rebuild.
     - note
     - The README lists it, and ``runs/runs.csv`` has the rebuild.
     - README, run table.
   * - R94
     - The power testbench began with a summary of its tests.
     - note
     - It begins with one short line.
     - ``tests/power/marlow_mcc_power_tb.sv``.


Release 5.1: the 48% outline and ``scan_en`` in shift mode
==========================================================

The plan for release 5.1 takes the outline back to the specification's 48%
starting utilization in release 3.0's slot, and times ``scan_en`` in shift
mode. It was reviewed before sign-off by one reviewer who got the requirements
and the plan alone. The reviewer recomputed the utilization (47.9%), the
aspect ratio, the die (25,743 um2 against 26,500), the store table against
the core height, the reserved tracks (513 periods), the array's clearance from
every macro and the ``scan_en`` budget (about 4.7 ns for the tree at SS), and
found that the functional paths that shift mode now times read as in the
functional mode. Findings R95 to R101 follow, one error, two gaps and four
notes.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R95
     - The plan gave ``scan_en`` no minimum outside delay. With one 4.5 ns
       figure for both, the hold check at FF would pass by about 4.5 ns
       whatever the buffer tree does, while a tester may move the pin at the
       clock edge. At FF the fastest branch needs about 51 ps.
     - gap
     - The budget runs from 0 to 4.5 ns on ``clk_core``, counted from the
       mean arrival at the corner being checked, and the specification says
       so for every port budget.
     - Sign-off's slack and sdc checks in shift mode (record 027).
   * - R96
     - The plan did not say that the three clocks shift in phase. One edge of
       ``scan_en`` can meet the budget on all three clocks only if they share
       one waveform, and a capture pulse on all three at once leaves the
       crossings' first stages with no hold check.
     - gap
     - The specification and the integration notes state the rule: one
       waveform, in phase at the pins, and capture on one clock at a time.
     - *Marlow-MCC Integration Notes*, Scan. No pattern generator is
       installed, so no pattern applies it yet (open item test patterns).
   * - R97
     - The specification's Verification still said that every run carries
       ``+revision=3`` and expects release 3.0's ``ID``, while the design file
       gives ``+revision=5``.
     - error
     - The text names ``+revision=5`` and release 5.0's ``ID``, and Revision
       names release 5.1 as the one that ``make signoff`` builds.
     - Sign-off's bench check, every run with ``+revision=5``.
   * - R98
     - The clock tree's estimate took the farthest sink at 280 um, where the
       ring node's sinks are about 320 um from the entry. Five trunk segments
       give about 316 ps with LVT buffers.
     - note
     - The table uses 320 um and five segments (about 316 ps LVT, 398 ps RVT).
     - The clock report's insertion on the routed block (record 027).
   * - R99
     - The reach matrix array beside the log in the south-east corner fits up
       to W = 74 only, while every unit works up to 80.
     - note
     - The specification states the limit of this floorplan. The block is
       built at W = 73.
     - Floorplan check (macro halo, log corner) on the routed block.
   * - R100
     - The static drop takes each FIFO macro at 3 mW, where the requirements
       give 2 mW.
     - note
     - None. It is review R73's finding, and the locked limits set it, which
       makes the drop check stricter.
     - Open item FIFO macro power in the limits.
   * - R101
     - Two slips in the Floorplan section: the first synthesis's area (5,994
       um2 against the floorplan's count of 6,074 um2) and the spans of the
       matrix's rows and columns given in swapped order.
     - note
     - Both are corrected.
     - *Marlow-MCC Specification*, Floorplan.
