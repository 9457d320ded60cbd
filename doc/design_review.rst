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
