Window of 73 events, fractional-drive cells allowed
===================================================

Record 012 found that the flow's bar on the fractional-drive cells, taken over from the stock platform,
has no reason on this block: without it every pin still had an access point and detailed routing closed
with no violation, while the bar cost 8.5% of the cell area and 59 ps of setup slack at sign-off. We
took the bar off (the flow's configuration now bars only DFFHQx4, the scan flops, the clock gates and
the latches, for their own reasons). The block then has about 2,800 placed cells fewer at a given
window, so the window nearest the planned 50,000 placed cells moves up from 69.

Both trials were built from commit b4608fc (the power-up handshake change included) with the bar off and
four threads, through the ECO stage and the final views::

   WINDOW 72  Outline: core 128.520 x 193.050 um (24810.8 um2, height/width 1.502), die 130.680 x 195.210 um
   WINDOW 73  Outline: core 129.168 x 193.860 um (25040.5 um2, height/width 1.501), die 131.328 x 196.020 um

=================================  ==============  ==============
Figure (flow reports)              WINDOW = 72     WINDOW = 73
=================================  ==============  ==============
Cells after synthesis              40,416          42,102
Registers                          12,045          12,159
Placed cells, taps and filler out  50,385          49,999
Distance from 50,000               385             1
Die area                           25,510 um2      25,743 um2
Setup, slow corner, func           +131.5 ps       +115.5 ps
Hold, fast corner, func and shift  +7.8, +7.9 ps    +8.5, +7.9 ps
Changes made by the ECO stage      none            none
Router violations                  0               0
=================================  ==============  ==============

Synthesis moves the count by a few hundred cells from one window to the next in either direction (72
gave more cells than 73), so the two trials differ by less than that noise. We took 73, whose routed
count is the nearest, and whose die is 757 um2 inside the outline goal of 26,500 um2. Global routing at
73 ended with no overflow after 393 tracks of overflow in the first routes, the fullest area at 100% of
what detailed routing can fill, and detailed routing with no violation.

At a window of 69 with the bar, after the handshake change, the block had 49,636 placed cells and
+69.4 ps of setup slack at sign-off (run ``reset-merge``, every check but ``record`` passing). The
window's own checks follow the new value: the testbench reads it from the ID register and closes cycles
of 72, 73 and 74 events, and both Murphi models also run with a window of 3, which is not a power of two.
