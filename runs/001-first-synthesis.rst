First synthesis and placement
=============================

The first full RTL was synthesized at the slow corner and taken through the floorplan and placement at
``WINDOW`` = 64, and again at 48 and 80 to see how the cell count follows the window. Placement here
means timing-driven global placement, design repair and detailed placement, with ideal clocks, scan
flops swapped in and stitched, the padding rule applied, 5% derates and the setup uncertainty.

======  ==========  =============  ===========  ============  ===========  ==========
Window  Synth cells Synth area um2 Placed cells Placed area   Core (um)    Worst slack
======  ==========  =============  ===========  ============  ===========  ==========
48      30,206      4,621          33,015       5,563         120.6 x 181  +65 ps
64      38,924      5,993          43,166       7,202         128.3 x 193  +79 ps
80      48,911      7,707          54,895       9,287         137.3 x 206  +104 ps
======  ==========  =============  ===========  ============  ===========  ==========

Placed cells leave out the macros and the tap cells (3,212 at 64). Synthesis areas leave out the
5,775 um2 of macros. The placed area is larger because every flop becomes an SDFH and repair adds
buffers.

At 64 the block places 43,166 cells, about 14% under the planned 50,000. A fit through the three runs
gives 12,000 + 289 W + 3.1 W^2 placed cells, so a window of 74 would come nearest to 50,000 at this
stage (73 gives about 49,600). We keep 64 for now. The tap cells bring the placed count to 46,400, and
the clock tree and hold buffers of the next stage add more, so the finished block is expected near
50,000 at 64. The outline follows the synthesized area at 48% starting utilization:

::

   Outline: cells 6074.1 um2, macros 5774.6 um2, 48% utilization gives 24684.8 um2
   Outline: core 128.304 x 192.510 um (24699.8 um2, height/width 1.500), die 130.464 x 194.670 um

Timing closes at placement with margin. The worst core-clock paths are the 32-bit ring counters and the
graph unit's sequence counter (about 17 cells deep, +79 ps), then the edge builder's E to G stage into
the violation class (21 cells, +98 ps), decode from the FIFO output register (+111 ps) and the order
table's C to E way choice (+125 ps). SLVT is 5.3% of the cells, under the 28% cap. Hold at placement is
-3.6 ps with ideal clocks, which the clock tree stage has to repair.

The placed netlist was proved equal to the RTL with scan enable held low. The early sign-off run on
``place.def`` passed its constraint, exception and tap checks once every port had a timing entry in
every mode. Not run yet: clock tree, routing, parasitics, the fast corner and every full sign-off
check.
