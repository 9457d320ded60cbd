Sign-off at WINDOW = 73
=======================

This is the closing run of the round that moved the window to 73 (records 011 to 013), made the core
side of the ring handshakes wait while the ring is in reset (record 010 and the review in *Marlow-MCC
Design Review*), added the post-route ECO stage and the hand-off views with their read-back checks.
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit aeec04f took the layout of
record 013 (routed DEF MD5 2d182672), whose stages were all current, ran the whole sign-off, renewed
``runs/signoff.csv`` and ran the project's own scripts::

   PASS  goals        2 of 2 items passed          (die area 25,743 um2, at most 26,500)
   PASS  mutants      2 of 2 items passed          (27 of 30, 18 of 20)
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ECO stage found nothing to repair on the routed block (``Result: no change, no violation remains``,
29 s), so the final views are those of routing. Its fault check mended the copy with six buffers cut to
BUFx2 (1,504 cells changed, every hold slack lifted past 12 ps, no router violation) and failed, as it
must, on the copy where those cells are held.

================================  ==============  ==============
Sign-off figure                   Record 009      Record 014
================================  ==============  ==============
Window                            64              73
Placed cells                      46,634          49,999
Cell area                         7,586 um2       7,880 um2
Die area                          25,397 um2      25,743 um2
Setup slack, SS                   +71.6 ps        +115.4 ps
Hold slack, FF                    +4.6 ps         +7.9 ps
Core clock insertion, SS          276.5 ps        282.8 ps
Core clock skew                   21.5 ps         20.3 ps
Static IR drop                    2.31%           2.31%
Power                             67.8 mW         68.9 mW
SLVT share                        2.2%            1.3%
Mutants caught                    90%, 90%        90%, 90%
================================  ==============  ==============

Worst paths
-----------

The three worst setup paths at SS in the functional mode, from sign-off's timing report::

   +115.4 ps  viol_ready (input, 450 ps outside delay)  ->  u_violation_log.u_second_gate.u_icg/ENA
   +123.5 ps  viol_ready (input, 450 ps outside delay)  ->  u_violation_log.u_skid_second_gate.u_icg/ENA
   +141.4 ps  u_checker_pipeline.edges.g_predecessors[30]  ->  graph.matrix_row[59].row_bits[63]

The first two are the violation stream's ready input, which the port budget lets arrive 450 ps after the
port registers' clock. From the pin, about 330 ps of logic decides whether the log's second stage and
its skid register load, and that decision is the enable of their clock gates, which must settle 57 ps
before the gate's clock edge. The third is the graph loop: the predecessor mask of the event in G is
broadcast across the matrix and reduced into the new row in the same cycle (1.123 ns of arrival).

In shift mode the worst setup path at SS is the ring node id strap into the ring's output register
(+481.4 ps), timed only by its 1 ns maximum delay. The worst hold path at FF is the same in both modes::

   +7.9 ps  trace_data[1] (input, port hold budget)  ->  u_trace_fifo.staged_data[1]

The trace stream's data pins reach their first register through an input buffer and one gate (30 ps).
The port budget lets the data change as early as the reference register's clock edge, so those 30 ps
must cover the 8 ps hold uncertainty, the flop's hold time and the capture clock's 12 ps of extra
latency, which leaves 7.9 ps.

Own scripts
-----------

Every script that ``make signoff`` runs after the sign-off command passed, and the whole command took
50 minutes at eight threads::

   Floorplan check of build/flow/final.def: 0 failed           (47.96%, height over width 1.501)
   SCAN PASS: 8 chains shifted 2451 cycles
   XPROP PASS: no unknown control output after reset           (RTL and synthesized netlist)
   Rules report: trunks 97.5% on M6 and M7, padding 32,783 of 32,783, reserved tracks clear; its bad copy fails
   Clock report: clk_core insertion 282.8 ps (SS) and 174.5 ps (FF), skew 21.1 ps (SS)
   12 of 12 testbench runs pass in the four-state simulator
   bench-starts 5 of 5, bench-minimum-resets 5 of 5, bench-power-order 4 legal of 4 and 4 late caught
   handoff-check: 5 passed, 0 failed; handoff-check-faults: 5 of 5 bad copies caught

Not run here: ``make model`` (run separately, both models pass at windows of 4 and 3), and the
equivalence proofs of the surviving mutants (``make check-mutants``, run after the reset change: the
two proofs hold and the wrong mutation is refused).
