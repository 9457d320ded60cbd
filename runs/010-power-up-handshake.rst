Power-up and the ring handshakes
================================

The testbench's ``resets_together`` run failed in the four-state simulator. Its first round is the
power-up: all three reset pins are low from time zero, at their set lengths, over unknown registers. The
ring's reset synchronizer holds unknown values until its second edge, and the ring side's handshake
registers are cleared only at the third, 26.5 ns after power-up in the testbench. The core reset of
16 ns ended at 18.9 ns, so the core side took ``running_echo``, ``cfg_request`` and
``snapshot_acknowledge`` through its synchronizers while they were still unknown. The snapshot toggle
never recovered, every ring answer came out unknown and STATUS was never read::

   ERROR at 236.531 ns, test=resets_together: ring frame 150200000000 came out unknown
   ERROR at 816.531 ns, test=resets_together: register 0x02 is never answered

In silicon those registers hold arbitrary values in that window. To show that, ``resets_together`` now
reads STATUS after power-up, before any CONTROL write, and expects exactly 0x1 (shadows valid, checker
disabled, SC, no restart pending). Two-state runs from seeded register starts (``make bench-starts``)
then failed on the same RTL, because the core side took a configuration transfer from the ring side's
power-up values and restarted in TSO::

   ERROR at 216.531 ns, test=resets_together: STATUS reads 0x00000009 after power-up, expected 0x00000001
   start 26: BENCH FAIL

Seven of the first 60 seeds failed this way (16, 26, 29, 32, 40, 50 and 54). Seed 16 also trips the
log's skid assertion at the first core edge, before the reset has acted, so ``bench-starts`` leaves it
out.

Fix
---

The ring's synchronized reset now crosses to the core side through its own ``sync_cell``, which a core
reset sets. While it reads high, the core side holds ``cfg_acknowledge``, ``cfg_apply``,
``snapshot_request``, ``core_running`` and its three synchronizers of ring signals at their reset values.
The applied configuration, the restart state and the counters are kept. The specification (Resets)
states the rule with three cases, and the crossing is listed for sign-off.

That level is itself unknown until the ring synchronizer's second edge, so the core reset must outlast
it at power-up: two ring periods and the crossing bound, 21 ns. The core reset is set to 26 ns, and the
testbench and the four-state reset check use that length. The ring reset needs 5.3 ns and stays at its
20 ns minimum and 60 ns setting. To test the power-up at its tightest, the testbench takes
``+ring_phase_ns``, and ``bench-starts`` runs with the first ring edge 9.9 ns after power-up, from an
all-unknown start and from the four seeds above.

=======================================================  ==========  ==========
Run (core reset 26 ns unless noted)                      Before      After
=======================================================  ==========  ==========
``resets_together``, four states, core reset 16 ns       fail        pass
``bench-starts``, latest ring phase (5 starts)           5 fail      5 pass
Seeds 1 to 40, latest ring phase                         5 fail      40 pass
Seeds 41 to 60, latest ring phase                        not run     20 pass
Seeds 1 to 60, latest ring phase, core reset 16 ns       not run     5 fail
Seeds 1 to 60, latest ring phase, core reset 21 ns       not run     60 pass
Every run, four states (``bench-four-state``)            not run     12 pass
Every run, two states (``bench-verilator``)              not run     12 pass
Every run, synthesized netlist (``bench-gates``)         not run     12 pass
Four-state reset check, RTL and netlist                  not run     pass
=======================================================  ==========  ==========

With the core reset at 16 ns and the latest ring phase, the fixed RTL still fails from seeds 10, 16, 19,
54 and 57, which confirms the new minimum. At the testbench's default phase the old RTL passes with a
26 ns core reset, so the longer reset alone is not a test of the fix, and ``bench-starts`` keeps the
latest phase.

``make signoff`` now also runs ``bench-four-state`` and ``bench-starts``, and the row for this miss is
gone from ``signoff/pending``.

Layout and sign-off
-------------------

The sign-off function checks pass on the fixed RTL: design 14 of 14, bench 17 of 17, coverage 100% of
435 lines and 152 branches. Mutants pass with the five survivors that the specification lists.

The flow ran to the final views in this branch's build. The equivalence proof of the placed netlist
ended EQUIVALENT, and the sign-off crossing check found the new crossing with its entry::

   pass synchroniser/u_ring_reset_sync.q | 1 crossings
   PASS  crossings    13 of 13 items passed

The first layout broke two scan chains, neither at the new synchronizer. Synthesis mapped the ring read
multiplexer so that two counter shadow bits reached one output flop within two cells. Both were taken
for synchronizer first stages with that flop as their second stage, so it was stitched twice and chain
7 stopped after ``shadow[140]``. The stitch now leaves a flop that more than one candidate reaches as a
plain unit. On the routed netlist the floorplan check and the scan table then stopped chain 4 at a
``CKINVDCx20`` that repair had put on a scan link, and both now follow clock inverters::

   FAIL  scan-chains   8 chains of {1838 1830 1829 1829 1829 1830 167 89} flops, 1 broken
   FAIL  scan-chains   8 chains of {1838 1830 1829 1829 345 1830 167 390} flops, 1 broken
   PASS  scan-chains   8 chains of {1838 1830 1829 1829 1829 1830 167 390} flops, 0 broken
   SCAN PASS: 8 chains shifted 2350 cycles

The stitch finds 28 synchronizer first stages, the 27 of the old RTL and the new one, whose second stage
follows it in the chain. The flow's own timing summary after routing gives +62.2 ps setup at the slow
corner and +9.5 ps hold at the fast corner in the functional mode, and +9.1 ps hold in shift mode.

Not run here: the whole sign-off run on this layout (slack, gate-level runs of the netlists, DRC, LVS and
the rest), ``make model``, and the testbench on the routed netlist.
