Survivors 9 and 90 caught, and sign-off again
==============================================

Record 015 left three mutants of the sign-off draw neither caught nor proved: 9 (the ring side's
request toggle keeps its value through a ring reset), 23 (slot 44's record written while stage E is
empty) and 90 (``sequence_count[30]`` stuck at 0). This round adds a check for each of the first two
and runs the sign-off again. The RTL and the layout are unchanged (RTL freeze at 74d67d0).

Survivor 9: the ring reset's lower bound
----------------------------------------

The specification's ring reset rule gave only an upper bound: the core holds the defaults within
6 ring cycles after the reset ends. The mutant meets it, since all it changes is when the defaults
arrive. The handshake also gives a lower bound, which the specification now states (Each reset
alone): the first transfer after the reset leaves the ring side no earlier than the third
``clk_ring`` edge after ``rst_ring_n`` rises, so the core keeps its configuration until then.

Before writing the check, a probe on ``cfg_enable`` in a copy of the testbench (not committed) timed
where the core stopped after each ring reset of the ``reset_crossing``, ``resets_alone``, ``ring`` and
``resets_together`` runs, on the RTL and on the mutant::

   RTL     74 stops after a ring reset, none before the third ring edge, the earliest 3.385 ns after it
   mutant  67 stops after a ring reset, 38 of them 4.5 to 5.5 ns before the third ring edge

The ``reset_crossing`` run now has a sweep, ``ring_reset_hold``: a ring reset while the checker runs,
starting at 24 points of a transfer's round trip, with 64 fences sent across the reset's end. Every
record that has reached the FIFO head by the third ring edge (at most one trace cycle, three core
cycles and the 1.0 ns crossing bound after the edge that took it) must be counted in EVENTS. The RTL
passes it at three seeds in Verilator and in four states; the mutant fails 9 of the 24 resets at each
seed::

   ERROR ... after a ring reset the core stopped with 29 records checked of the 31 that reached the FIFO head before the third ring edge

Survivor 90: a long run
-----------------------

Bit 30 of the sequence number shows only after 2^30 events, which the sign-off's 40 seconds of
testbench runs cannot reach. ``make check-sequence-wrap`` builds a harness of its own,
``tb/sequence_wrap.cpp``, in Verilator against ``marlow_mcc`` alone, once on the RTL and once with
``tests/cases/mutants/90_sequence_bit30.patch``. It enables the checker over the ring, streams
2^30 + 16 fences at one record per core cycle, with trace errors at chosen positions, and checks every
trace error's record and the EVENTS count. The first build of the harness lost the first record,
because it raised the clocks in the same evaluation that changed the inputs, so the clock gates'
latches never saw the new enable; it now evaluates the inputs with the clocks low first. The run at
commit fa5101f, both copies side by side on one thread each, took 76 minutes::

   FIGURE records 1073741840 in 1073741852 core cycles, 4536 s, 236711 core cycles per second
   FIGURE EVENTS reads 1073741840 (0x40000010)
   sequence wrap, RTL: PASS
   sequence wrap, mutant 90: caught, record for event 1073741824 is 0x50c1000000000000, expected 0x50c1400000000000

Survivor 23 stays
-----------------

No test was found for the slot-44 gate, and by the argument in the specification's Verification
section no input can show it: after a restart the slot's rewritten kind, core and serial can only be
reached through the store table by a checked load, and every such load names a store taken since the
restart, in a slot below 44. The equivalence check of ``checker_pipeline`` ended without an answer at
WINDOW = 69 and 73 (the verdicts stand beside the proof scripts in ``tools/``). It searches for a relation between the two
designs' registers, and the relation that holds here needs an invariant on the store table's contents
since the last restart, which that search does not reach. It was not tried again in this round.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit fa5101f (the specification's
survivor text as committed with this record, no other change) took the layout of records 013 to 015
(routed DEF MD5 2d182672), ran the whole sign-off, wrote ``runs/signoff.csv`` again with the same
18 figures, and ran the project's scripts, in about 26 minutes::

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed          (28 of 30, 18 of 20; survivors 10, 23, 90, 105)
   PASS  goals        2 of 2 items passed          (die area 25,743 um2, at most 26,500)
   SIGNOFF PASS marlow_mcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The draw caught mutant 9 in ``test=reset_crossing``. Timing, power, IR drop, cell count and area are
those of record 014 (setup +115.4 ps at SS, hold +7.9 ps at FF). Every script of ``make signoff``
passed: the floorplan check, scan shift through 8 chains, the four-state reset checks, the rules
report and its bad copy, the clock report, 12 of 12 testbench runs in four states (``reset_crossing``
with the new sweep), ``bench-starts`` 5 of 5, ``bench-minimum-resets`` 5 of 5, ``bench-power-order``
4 legal of 4 and 4 late caught, the ECO stage's fault check, ``handoff-check`` 5 passed and
``handoff-check-faults`` 5 of 5 bad copies caught.

Not run in this round: ``make model`` (the Murphi models do not read the testbench) and
``make check-mutants`` (the proofs of 10 and 105 and the difference of 9 are on unchanged RTL).
