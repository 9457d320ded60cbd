=====================
Marlow-MCC Open Items
=====================

Release 5.1 of Marlow-MCC (commit b9df8dd, record 027) passes its sign-off, and
``signoff/pending`` is empty, so none of the items below fails a check. They are
what the releases so far have left open: limits of the kit and its models,
cases that are argued and not simulated, rules that the chip must keep, and
figures that the next layout should improve. Each row gives the figure, the
run or record that shows it, how it came about, and what would close it. The
short name in the first column is the one the README uses.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 26 24

   * - Item
     - Figure
     - Shown by
     - History
     - What closes it
   * - macro gate and buffer
     - The tree builder puts a ``BUFx16f`` after each of the fourteen
       ``ICGx8DC`` macro clock gates, and the buffer drives the 25 fF pin, so
       one of the two cells is surplus. On release 5.0 sign-off read 0.040 mW
       for the gates and 0.112 mW for the buffers in the workload (0.153 mW together, against
       the 0.108 mW predicted for the gates alone). Estimates: a gate driving
       the pin with no buffer takes 0.104 mW, with the pin slew at most 44.6 ps
       at SS, and an ``ICGx2`` before the buffer 0.132 mW.
     - Record 026 (``make macro-gate-options``)
     - Opened in release 5.0. The ``ICGx8DC`` was chosen to drive the macro
       pin itself (48 ps of transition at 30 fF at SS, where ``ICGx5`` gives
       77 ps and ``ICGx1`` 348 ps), and the tree builder then put a buffer of
       its own after it (record 025). Release 5.1 changed only the outline and
       the shift constraints, so it keeps the buffers.
     - A later layout leaves each gate's output net out of the tree
       (OpenROAD's ``set_cts_config -skip_nets``), so that the gate drives its
       pin, and its clock report and sign-off show the insertion and slew.
   * - test patterns
     - No test patterns exist for release 5.1. Its eight chains are listed in
       the hand-off's ``marlow_mcc_scan_chains.txt``.
     - Record 027 (not run), *Marlow-MCC Integration Notes*, Changes in
       release 5.1
     - First listed for release 2.1, whose four used spare flops hold state.
       Releases 3.0 to 5.1 stitched the chains anew, so their order and last
       flops changed each time. No pattern generator is installed on the
       machine that built the releases.
     - Patterns generated for release 5.1 from the chain list, with the
       three clocks in phase and capture on one clock at a time
       (*Marlow-MCC Integration Notes*, Scan).
   * - survivor 24
     - One mutant of the sign-off draw is neither caught nor proved: slot 44's
       record written while stage E is empty (the slot-44 gate of the edge
       builder). Its proof by hand ended without an answer after 1,355 s. The
       draw catches 28 of 30 and 18 of 20.
     - Record 025
     - A survivor since release 1.0, numbered 23 up to release 4.0. The
       specification argues that no input shows it (*Marlow-MCC
       Specification*, Verification). The equivalence check of
       ``checker_pipeline`` ended without an answer after 20 and 36 minutes
       (records 015 and 016), because the relation it needs includes an
       invariant on the store table's contents since the last restart. It was
       not tried by hand for release 4.0 (record 024).
     - A proof that carries that invariant, or a test that shows the mutant.
   * - survivor 90
     - ``make check-sequence-wrap`` catches it over 2^30 + 16 records (86
       minutes on release 5.0's RTL), but the sign-off's 40-second bench limit
       leaves that run out, so the draw still counts it as a survivor.
     - Records 016 and 025
     - A survivor since release 1.0. The long run came in release 1.1 (record
       016) and passed on the RTL of releases 1.2, 2.0, 4.0 and 5.0 (records
       019, 021, 024 and 025).
     - Nothing within the bench limit, since bit 30 of the sequence number
       shows only after 2^30 events and the testbench may not preset it. The
       long run stays its check.
   * - Liberty views against flat timing
     - The views come from the router's timer and flat timing from
       OpenROAD's. Where the two read a cell's arcs differently, a port can
       read better in a view than flat: ``ring_in_data[8]``'s hold by 2.27 ps
       at a revision tie (release 3.0, record 024), ``trace_valid``'s setup by
       10.8 ps at an ``FAx1`` (release 5.0's first layout, record 025). The views
       of releases 5.0 and 5.1 read within the 2 ps port tolerance.
     - Records 024 and 025 (hand-off Liberty read-back)
     - Opened in release 3.0, when the tolerance went to 3 ps. Release 4.0
       found that 0.80 ps was the read-back dropping the derate and the rest a
       timer difference, and went back to 2 ps. Release 5.0 keeps ``FAx1`` out
       of synthesis and repair. The tie term depends on which revision bits a
       tie holds high, so it can come back near 2 ps on another port.
     - Views and flat timing from one timer. Until then the read-back catches
       each case.
   * - view output ports
     - The Liberty views read the output ports worse than flat timing by up
       to their reference register's clock spread, 26.8 ps against an
       allowance of 48.1 ps on release 3.0's views, because a view cannot
       credit the clock path that the port register shares with the reference
       register.
     - Record 024, *Marlow-MCC Integration Notes* (read-back)
     - Listed among the smaller weaknesses since release 1.1. The views are
       safe on this side, and somewhat pessimistic.
     - The chip timed flat with the block's netlist and SPEF, which credits
       the shared path. Nothing in the block changes it.
   * - matrix SLVT cells
     - Synthesis gives the matrix's update logic about 1,200 more SLVT cells
       than in release 2.0 (5,162 in release 3.0, 4,295 of them ``OAI22``).
       The recovery takes them back to LVT where their paths keep 110 ps, and
       the routed block of release 5.1 has 0.5% SLVT.
     - Records 024 and 025
     - Found in release 4.0 while explaining release 3.0's SLVT share. The
       cause in synthesis was not found. The recovery (release 4.0) and its
       floor (release 5.0) handle the cells after synthesis.
     - The cause found in synthesis.
   * - FIFO macro power in the limits
     - The locked limits take all six 128x64 register files at 3 mW for the
       static drop, the FIFO's two among them, where the requirements give 2
       mW per FIFO macro. That adds 2 mW to the drop check's load, which makes
       it stricter, and sign-off adds the same 24.0 mW of locked macro power
       to every release's power figure, so no goal is loosened.
     - Review R73 (*Marlow-MCC Design Review*),
       ``signoff/marlow_mcc.limits.toml``
     - Found by the review of the macro clock gates in release 5.0. The FIFO
       and order-table macros share one master, so the limits give one figure
       for the six. The compact outline's limits have the same figure.
     - A change of the locked limits, which the project does not edit. Nothing
       fails under the present figure, so no pending row can stand for it.
   * - power-up reset order
     - At power-up and after scan shift, ``rst_ring_n`` must have been low for
       21 ns before ``rst_core_n`` rises. The block cannot guard against a
       later ring reset, and the four-state runs cannot see a breach, which
       only two-state starts show (``make bench-power-order``: 4 legal orders
       pass and 4 late ones are caught, record 015).
     - Records 010, 015 and 025
     - Since release 1.0 (review finding H1, which has no RTL fix).
     - The chip's reset sequencing keeping the rule (*Marlow-MCC Integration
       Notes*). It stays a rule on the chip.
   * - DRC by samples
     - The kit has no DRC deck beyond the flow's. The sign-off DRC runs on 56
       of 280 windows a draw, and markers in the 14 rules that stock blocks
       break too are not judged.
     - Record 015 (four more draws, seeds 2 to 5, passed)
     - Since release 1.0. Which windows the draws share was not worked out,
       so the draws are not counted as a coverage of the die.
     - A DRC deck for the kit that covers the whole die.
   * - SRAM models
     - The kit's SRAMs have no layout, so LVS takes them as their LEF pins, and
       their timing and power are typical-only estimates. They are 40.13 of
       release 5.1's 51.48 mW.
     - Record 027, *Marlow-MCC Integration Notes*
     - Since release 1.0. Since release 5.0 the saving of the macro clock
       gates shows only in these models, whose clock-pin energy does not
       depend on the enable. A compiled SRAM would give back about 0.1 mW in
       the workload (record 025).
     - Compiled SRAM views with layout, corners and power.
   * - M8 straps over the macros
     - The power grid puts M8 straps over the macros only and feeds the rows
       from M9 through stacked vias. Release 5.1's static drop is 1.73%
       against 3% per rail.
     - Record 027 (sign-off IR), *Marlow-MCC Specification*, Floorplan
     - Since release 1.0, because M8 straps over the rows cut the other net's
       rails from their stacks. Every grid since has kept the recipe.
     - A grid with M8 over the rows that leaves both nets' rail stacks whole.
       No check needs it.
   * - shift-mode repair behind clock gates
     - The flow's own shift-mode timing reads the kit's clock gates as they
       are, so its repair may skip the registers behind them. Sign-off and the
       hand-off check time them and pass (shift setup +390.8 ps and hold
       +12.3 ps in release 5.1).
     - Record 027 (sign-off slack)
     - Since release 1.0. From release 5.1 ``scan_en`` is no longer a constant
       in shift mode, and OpenROAD's timer then reaches every register behind
       a gate with the kit's views (no unconstrained endpoint, against 17,159
       with ``scan_en`` held high). The flow's own timer reports no
       unconstrained endpoint with either constraint, so which registers its
       repair skipped was not measured.
     - The flow's shift-mode timing shown to reach every register behind a
       gate.
   * - snapshot before an apply cycle
     - A snapshot launched in the cycle before a transfer's apply cycle shows a
       state from two cycles earlier. This is argued and not simulated, since
       the bench's clock phases never gave that case.
     - *Marlow-MCC Specification*, Halt on the first violation, record 021
     - Release 1.2 left a one-cycle halt unseen in ``STATUS`` (record 018).
       Release 2.0 showed that no snapshot can sample it and checks that
       ``STATUS`` never shows it (record 021). This case stayed argued.
     - A directed case whose clock phases launch a snapshot in that cycle.
   * - resume timing
     - When a launch falls between the writes of 0 and 1, halt is off at the
       core until the first transfer that leaves after the write of 1 is
       applied, one launch period (about 30 ns) for writes on consecutive ring
       cycles and longer for writes further apart, and a resume releases any
       halt that forms before it acts. Both are stated behaviour.
     - Record 022, *Marlow-MCC Specification*, Going on after a halt
     - Since release 2.1, and in the RTL from release 3.0.
     - A change of the resume rule in the RTL. The host can rely on the
       stated behaviour as it is.
   * - resume cases not simulated
     - Two resumes or several falls before one launch, a resume with enable at
       0, a flush around a resume, and ``STATUS`` during the resume trials are
       not simulated.
     - Review R24 to R47 (*Marlow-MCC Design Review*, "not covered")
     - Since release 2.1. Records 023 to 025 add none of them.
     - Directed cases for each in the ``ring`` run.
   * - spare reach
     - The spare plan's targets hold for one fix at a time near each unit,
       since a group can count for more than one unit. Over the graph matrix
       only small groups lie near, and the matrix's closure path is not a
       metal-fix target. Release 5.0 has 538 spares in 50 groups, every cell
       within 17.4 um of one.
     - Record 021, ``make spare-report`` (record 025)
     - Since release 2.0.
     - A larger spare plan at a new layout. The limit is stated in
       *Marlow-MCC Specification*, Spare cells and revision.
   * - unused spares
     - Unused spare gates cannot be tested.
     - Record 021
     - Since release 2.0.
     - Nothing in the present plan, since an unused gate drives no scan
       path.
   * - revision twins in the goals
     - In a metal-only release the sign-off counts the two revision twins that
       take over bits 0 and 1 as added cells and the tie cells that they
       replace as removed, although the base layers do not change, so its
       goals allow two of each.
     - Records 021 (metal-only trial) and 022
     - Since release 2.0's trial, and in release 2.1.
     - A cell count in sign-off that compares base layers. The reason stands
       beside the goals.
   * - two-state seed 16
     - From one two-state start (seed 16) the log's skid assertion fires at the
       first core edge, before reset has acted, so ``bench-starts`` uses other
       seeds.
     - Record 010
     - Found in release 1.0's reset work, listed since release 1.1.
     - The assertion held off until the reset has acted, and seed 16 back in
       ``bench-starts``.
   * - ring run at minimum lengths
     - The ``ring`` run's first-cycle ``STATUS`` check assumes the tested ring
       reset length, so only ``resets_together`` runs at the minimum lengths.
     - *Marlow-MCC Specification*, Minimum reset lengths
     - Listed since release 1.1.
     - A first-cycle check that holds at any legal reset length, and the
       ``ring`` run at the minimum lengths.
   * - presence handshake length
     - The presence handshake relies on the core reset's length when a core
       reset begins within about 45 ns of a rise of ``core_running``. The 21 ns
       minimum covers the 11 ns that the low must last, which is argued and
       not simulated.
     - *Marlow-MCC Specification*, Minimum reset lengths
     - Listed since release 1.1, from the review of the ring reset (H1 to H8).
     - A directed run with a core reset of the minimum length in that window.
   * - SLVT share of ECO cells
     - The ECO stage does not bound the SLVT share of the cells it adds. The
       floorplan check on the final DEF holds the whole block to 28% (release
       5.1: 0.5%).
     - ``flow/eco.tcl``, floorplan check (records 024 and 025)
     - Listed since release 1.1. The final-DEF check came in release 4.0.
     - A bound in the ECO stage itself.
   * - testbench build time
     - The Verilator build of the testbench for the register-map read-back
       took 23 minutes of release 2.0's 83-minute release run, in one C++ file
       of the grown testbench.
     - Record 021
     - Since release 2.0. It was not measured again.
     - The build split over several files, or measured again and found short.


Closed since
============

These items stood in an open list of an earlier release and a later record
closed them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Item
     - Opened
     - Closed by
     - How
   * - ``resets_together`` fails in four states
     - record 009
     - record 010
     - The core side waits while it sees the ring in reset. Every testbench
       run passes in four states from release 1.0 on (record 015).
   * - survivors 10 and 105 (now 11 and 106)
     - record 009
     - record 014
     - Proved equal by ``make check-mutants``, and again on release 5.0's RTL
       (record 025). They were two of record 009's five survivors.
   * - survivor 9
     - record 009
     - record 016
     - Caught by the ring reset sweep in ``reset_crossing`` (release 1.1).
   * - release 1.2's clean-checkout run unfinished
     - record 018
     - records 019 and 020
     - The candidate passed its release run (record 019), and release 1.2 was
       made from the fixed edit (record 020).
   * - ECO fault check on the ECO block
     - record 018
     - record 020
     - The edit stored its layer values in the wrong units. With that fixed the
       check damages the edit's own database on both blocks.
   * - mutant proofs and sequence wrap on ECO 1's copy
     - record 018
     - record 019
     - ``make eco1-check-mutants`` gave the released RTL's verdicts, and the
       long run passed on the patched copy with survivor 90 caught.
   * - one-cycle pause from halt 0 reached by chance
     - record 018
     - record 021
     - The ``ring`` run aims records at the cycles around a halt-0 transfer's
       and a restart's apply cycle.
   * - one-cycle halt never seen in ``STATUS``
     - record 018
     - record 021
     - The specification shows that no snapshot can sample it, and the
       ``ring`` run checks that ``STATUS`` never shows it. The case before an
       apply cycle stays open (snapshot before an apply cycle).
   * - ``ID`` unchanged in release 1.2
     - record 018
     - record 021
     - ``ID`` carries a revision field from release 2.0.
   * - halt 0 and 1 within one round trip lost
     - record 021
     - record 022
     - The resume flag of release 2.1. Hosts of releases 1.2 and 2.0 must still
       keep the order that the specification gives.
   * - six free ``clk_ring`` flops at the ring node
     - record 022
     - records 023 and 024
     - Release 3.0's new base layers passed the spare report, which holds that
       room on a base release. Record 024 gives room for a fix of ECO 1's size
       at the ring node on release 4.0, and release 5.0's spare report passed
       too (record 025).
   * - ``make check-sequence-wrap`` not run
     - records 022 and 023
     - records 024 and 025
     - Passed on the RTL of releases 4.0 and 5.0, survivor 90 caught. Its
       last run before them was on release 2.0's RTL (record 021).
   * - ``make check-mutants`` not run on release 3.0's RTL
     - record 023
     - record 024
     - Ran on release 4.0's RTL, which differs only in the revision, with
       release 2.0's verdicts.
   * - ``make model`` not run
     - records 021 to 024
     - record 025
     - Four runs, no error.
   * - ``viol_ready`` the worst setup path
     - record 023
     - record 024
     - The counters are the worst paths since release 4.0, with ``viol_ready``
       into the log's gates at +139.6 ps (release 4.0) and +150.8 ps (release
       5.0).
   * - Liberty port tolerance at 3 ps
     - record 023
     - record 024
     - The causes were found, and the tolerance is 2 ps again.
   * - SLVT share of 13.4%
     - record 023
     - record 024
     - It was measured on the placed DEF. The final share was 4.6%, and the
       recovery takes the cells that no path needs back to LVT.
   * - margin allowance on two layouts
     - record 023
     - record 024
     - The budget rests on three layouts, and record 025 read release 5.0's
       setup endpoints within it too.
   * - SLVT recovery down to the repair margin
     - record 024
     - record 025
     - The recovery keeps a 110 ps floor.
   * - grid comparison left out of release 4.0
     - record 024
     - record 025
     - Back in ``make signoff``, against release 4.0's routed DEF.
   * - mutant proof log names ``cfg_enable``
     - record 024
     - record 025
     - The proof log on release 5.0's RTL names ``cfg_restart``.
   * - hold margin 0.2 ps short of the budget
     - record 025
     - record 027
     - Release 5.1's lowest 1% of hold endpoints reads 4.3 ps worse in
       sign-off than in the flow, within the 4.4 ps that the 12 ps margin
       allows, and its sign-off hold is +12.3 ps.
   * - reserved M7 tracks: west edge on a period
     - record 024
     - record 027
     - Release 5.1's die is 513 periods wide, so both edges fall on a period.
