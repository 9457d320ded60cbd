Window of 69 events
===================

The block signed off in record 009 at WINDOW = 64 with 46,634 placed cells, 7% under the planned
50,000. The fit of run 001 (12,000 + 289 W + 3.1 W^2 cells after placement) and the 8% that the clock
tree, repair and finishing added in run 006 put 68 nearest, at about 49,700. We routed 68 first, with
the outline taken from its own synthesis by the floorplan's rule (48% starting utilization, height over
width 1.5), and then 69 as a trial, since 68 came out under the fit::

   WINDOW 68  Outline: core 130.356 x 195.750 um (25517.2 um2, height/width 1.502), die 132.516 x 197.910 um
   WINDOW 69  Outline: core 131.004 x 196.560 um (25750.1 um2, height/width 1.500), die 133.164 x 198.720 um

=================================  ==============  ==============
Figure (flow reports)              WINDOW = 68     WINDOW = 69
=================================  ==============  ==============
Cells after synthesis              41,143          41,825
Placed cells, taps and filler out  49,285          50,117
Distance from 50,000               715             117
Die area                           26,226 um2      26,462 um2
Setup, slow corner, func           +67.0 ps        +75.6 ps
Hold, fast corner, func            +9.8 ps         +9.1 ps
Global-route overflow              0               0
Router violations                  0               0
=================================  ==============  ==============

A window of 69 comes within 117 cells of the plan, and its die stays under the outline goal of
26,500 um2 by 38 um2, so we took 69. The die follows from the synthesized area alone, so a later RTL
change that adds cells moves it; the reset change of this round was checked against the goal again in
the closing run. The macro, pin, grid and channel scripts found every macro and port by query and
placed them as at 64, with the store table on the west edge, the register files beside it and the log
in the south-east corner. Global routing ended with no overflow at both sizes (the fullest area at 113% of what detailed routing
can fill at 68, and at 92% at 69), and detailed routing with no violation.

The routed DEF at 69 was the same, byte for byte, built with 4 and with 6 threads (MD5 a39a6cda).

Sign-off on this layout, before the reset change, the new mutant tests and the ECO stage (run
``w69-first``, 29 checks passed) failed only ``record``, whose figures were those of the window of 64:

================================  ==============  ==============
Sign-off figure                   Record 009      Run w69-first
================================  ==============  ==============
Placed cells                      46,634          50,117
Die area                          25,397 um2      26,462 um2
Setup slack, SS                   +71.6 ps        +80.5 ps
Hold slack, FF                    +4.6 ps         +9.1 ps
Core clock skew                   21.5 ps         24.3 ps
Static IR drop                    2.31%           2.31%
Power                             67.8 mW         68.6 mW
================================  ==============  ==============

Both Murphi models also run with a window of 3, short of a power of two like 69, and pass with every
cover reached (event model 4,621,574 states, order-table pipeline 446,867). The testbench's window runs
close cycles of 68, 69 and 70 events, on both sides of the slot wrap.
