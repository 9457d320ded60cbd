Fractional-drive cells
======================

The flow keeps every cell with a fractional drive (``*xp*`` and ``*x1p*``, such as INVxp33, NAND2xp5,
AOI22xp33 and NAND2x1p5) out of synthesis and out of every repair, as the stock ASAP7 platform does to
ease congestion. The patterns take 63 of the 202 cells in each threshold's Liberty, among them most
of the AOI and OAI cells, the small XOR2, XNOR2 and majority cells and the buffers HB1xp67 to
HB4xp67. Filler is placed by name and is not touched by the bar.

We built the block at commit d70d160 (WINDOW = 69) twice with three threads, through the final views and
the GDS: once as it stands, and once with only the fractional patterns taken off the bar on the make
command line (``DONT_USE_CELLS = DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*``), in a build folder of its own.
The barred build is the layout of record 011, figure for figure. The same pair at commit 0c5e8ca
(WINDOW = 68) was built first as a second draw. Both layouts at 69 then went through the sign-off checks
for placement, routing, DRC, slack, electrical rules and clocks, and through our rules and clock
reports.

==================================  ==============  ==============  ==============  ==============
Figure                              69, barred      69, unbarred    68, barred      68, unbarred
==================================  ==============  ==============  ==============  ==============
Cells after synthesis               41,825          38,618          41,135          38,274
Cell area after synthesis           6,580 um2       5,831 um2       6,459 um2       5,755 um2
Placed cells, taps and filler out   50,117          47,272          49,285          47,581
Of them fractional                  0               27,500          0               27,763
Cell area after routing             8,202 um2       7,505 um2       8,081 um2       7,369 um2
Die area                            26,462 um2      24,901 um2      26,226 um2      not taken
Setup, SS, flow                     +75.6 ps        +128.6 ps       +67.0 ps        +158.6 ps
Hold, FF, flow (func, shift)        +9.1, +9.3 ps   +6.4, +6.5 ps   +9.8, +9.7 ps   +7.6, +6.1 ps
Setup, SS, sign-off                 +80.5 ps        +139.8 ps       not run         not run
Hold, FF, sign-off (func, shift)    +9.1, +9.1 ps   +7.0, +6.7 ps   not run         not run
Overflow of the first routes        67 tracks       226 tracks      201 tracks      88 tracks
Overflow after global routing       0               0               0               0
Router violations, first pass       5,809           5,626           5,952           5,260
Router violations at the end        0               0               0               0
Pins without an access point        0               0               0               0
Clock wire tapered at pins          129 um          466 um          325 um          580 um
Flow run time, 3 threads            not timed       not timed       110 s           86 s
==================================  ==============  ==============  ==============  ==============

Pin access is where these cells would hurt. They are narrower than the x1 cells with the same pins
(NAND2xp33 is four sites wide against six for NAND2x1, AOI22xp33 six against ten for AOI22x1), and most
of their inputs are single M1 bars 18 nm wide and 94 to 130 nm tall, which only two or three M2 tracks
cross. The router's pin-access command on the globally routed block still found an access point for
every pin in both builds, and OpenROAD's ``pin_access`` on a DEF of the same database agreed, with no
pin reported without access::

   barred     #stdCellPinCnt = 224758   #stdCellValidViaAp = 25936   #stdCellPinNoAp = 0
   unbarred   #stdCellPinCnt = 205424   #stdCellValidViaAp = 36358   #stdCellPinNoAp = 0

Detailed routing closed in six passes with no violation in both builds, and sign-off found no open, short
or rule violation in either::

   PASS  routing      6 of 6 items passed       (both)
   PASS  drc          3 of 3 items passed       (barred: 56 of 280 windows; unbarred: 52 of 260)

The first routes overflowed more without the bar at 69 and less at 68, and both ended with no overflow,
so congestion moved within the draw. The one steady difference is the clock wire that the router writes
as taper where a non-default rule cannot keep its spacing beside pins (11 nets barred, 28 unbarred at
69), which sign-off holds to the LEF's spacing and passes. The unbarred DRC sample also shows 11 GATE.S.1
markers, a rule that stock blocks break as well and that is not judged. The rules report passes on both
(28,200 padded cells barred, 30,909 unbarred), and so does the clock report (287.1 and 285.5 ps of
insertion, 29.0 and 26.1 ps of skew).

Without the bar, 58% of the placed cells are fractional. The most used are OAI22xp33 (7,296), OAI322xp33
(4,721), HB1xp67 (3,136) and INVxp33 (2,416). The block loses 2,845 placed cells (5.7%) and 698 um2 of
cell area (8.5%), and gains 59 ps of setup slack at sign-off. Hold at the fast corner comes 2.4 ps closer
to zero, with about 420 more hold buffers from the repair on the global routes. SLVT goes from 2.3% to
3.3% of the cells.

So on this block the bar has no reason from routing: pin access and congestion showed no problem without
it, and it costs 8.5% of the cell area and 59 ps of setup slack. The setting in the flow's configuration
is unchanged by this record. Lifting it means a new synthesis and a whole sign-off, makes the die 5.9%
smaller, and moves the window that comes nearest the planned 50,000 placed cells.

Not run on the unbarred layout: equivalence, gate-level simulation, LVS, power, IR drop and the other
sign-off checks. Each window had one placement draw. Run times were taken at 68 only, and the machine
was shared.
