Clock trunk layers
==================

The rules report of run 005 passed with 91.2% of the clock trunk length on M6 and M7, against a limit of
90%. Of the 973 um left on M2 to M5, 765 um lay on the nets that feed the clock gates::

   clknet_leaf_0_clk_ring    37.1 um on M2-M5,  0.0 um on M6-M7   (loads: BUFx, ICGx)
   clknet_leaf_5_clk_core    32.6 um on M2-M5, 11.8 um on M6-M7   (loads: BUFx, ICGx)

The router's clock layer range covers only the clock nets that reach no register or macro clock pin, and
it counts a clock gate's clock pin as such a pin. Buffers follow every gate, so by the plan's
definition these nets sit above the last buffer level and are trunk nets. The routing stage now sets the
trunk layers on every trunk net one by one, through a hook of the make include, before global routing.

================================  ==========  ==========
Rules report                      Run 005     Run 006
================================  ==========  ==========
Trunk length on M6 and M7         91.2%       97.7%
Trunk length on M2 to M5          973 um      260 um
Padded cells without room         0           0
M7 shapes near a reserved track   0           0
================================  ==========  ==========

Global routing still ended without overflow (the fullest area at 91%) and detailed routing without
violations. The flow's final timing moved by under 2 ps: +65.2 ps setup at the slow corner, +9.1 ps hold
at the fast corner, +5.1 ps hold in shift. A copy of the DEF with one M7 wire moved onto a reserved track
still fails the report.

Sign-off on this layout (slack, electrical, clocks, placement, routing, DRC and LVS) passed every item:
+71.6 ps setup at SS and +4.6 ps hold (shift, FF), 244 ps mean core clock arrival, 21.5 ps of skew,
10.6 ps between the port registers and the mean, 26.5 ps of clock pin slew, no router marker, and no DRC
marker outside the 14 rules that stock blocks also break (the deck ran on 56 of 280 windows). The block
has 46,634 cells (taps and filler aside), 7,586 um2 of cell area and 2.2% SLVT. Not run: the functional,
logic, power and IR checks of sign-off.
