Clock tree and first routing
============================

The placed block of run 001 (``WINDOW`` = 64) was taken through the clock trees, repair at the slow and
fast corners, global and detailed routing, filler and extraction. The trees are built in LVT with a
BUFx16f root and the macros' clock pins on the register tree, and the clock trunks are held to M6 and
M7.

Router violations at the east register files
--------------------------------------------

The first detailed route ended with 739 violations that no further round removed, every one of them on
M4 at x = 53.77 to 53.83 um, where the four register files of the east column (placed R0) have their pins::

   [WARNING DRT-9910] 739 violations are left after 4 rounds; this layout does not close.
   violation type: Short
      srcs: net:_11058_ net:VDD
      bbox = (53.8180, 91.2470) - (53.8330, 91.2490) on Layer M4

The macro's signal pins are 24 nm squares at its edge, and its M4 supply stripes begin 24 nm further
in. The router dropped a via from M5 into each pin, on the M5 track that falls inside it, and met the M4
minimum area with a patch toward the inside of the macro, onto the stripe. The west column is mirrored,
so the same patch points away from its macros, and it routed clean. Taking off the supply stacks next
to the pin edge made it worse (1,030), so the stacks were not the cause.

While the router runs, M3 and M5 obstructions now stand over each macro's column of pins, so every net
leaves its pin on M4 and changes layer outside the macro. They go again before the database is written,
like the obstructions on the reserved M7 tracks.

=============================  ==========  =========
Detailed route                 Before      After
=============================  ==========  =========
Violations left                739         0
Rounds                         4           6
=============================  ==========  =========

First sign-off timing
---------------------

``signoff run --only slack,electrical,clocks`` on that layout passed the clock checks (22 of 22) and
functional timing (setup +98.7 ps at SS, hold +8.9 ps at FF), and failed twice::

   fail port_buffers: 164 ports meet logic with no buffer or pad between: ring_in_data[32], ...
   fail hold/shift/SS: -0.069111 ns (at least 0), scan_in[5] to u_violation_log.stage_first[17]$_SDFF_PP0_/SI;
        6 of 21862 endpoints miss

No stage had buffered the ports. The scan inputs have no hold check in the functional constraints, so no
repair saw that each chain's first flop takes its scan input straight from the port. Run 005 has the fix.

The final stage's own reports of this run were wrong. They were taken after ``extract_parasitics``,
which does not hand its result to the timer, so every net was timed without wire. Those reports showed
hold into the macros at -8.6 ps, and a 35 ps hold margin on the macros' clock pins was tried for it.
Run 005 reads the SPEF back and drops that margin.

Not run here: the sign-off checks other than slack, electrical and clocks, and any DRC deck.
