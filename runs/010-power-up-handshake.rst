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

Not run here: the layout flow and the sign-off checks that need it (crossings, equivalence, gate-level
runs of the final netlist), and the scan stitching of the new synchronizer. In the synthesized netlist
the new first stage takes its D straight from the ring synchronizer's output flop, which is the structure
the scan stitching recognizes.
