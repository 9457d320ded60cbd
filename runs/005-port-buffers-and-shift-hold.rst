Port buffers and hold in shift
==============================

Run 004 left two sign-off failures: 164 ports without a buffer, and six scan inputs missing hold by up to
69 ps in shift mode. The tree stage now runs ``buffer_ports`` before its repairs, and after the
functional repairs it reads the shift constraints in place of the functional ones for one more hold
repair. A scan input's hold is measured from the mean clock arrival of its chain to a single flop, so
the first flop of each chain gets 20 ps more hold uncertainty in that repair. The global-route repair
takes no buffers out, which keeps those hold buffers, since only the shift constraints check them.

The final stage now reads its SPEF back before it reports. Its figures then came within a few ps of
sign-off's, and the hold margin on the macros from run 004 proved unneeded: without it the extracted hold
at the fast corner is +9.1 ps, with about 900 fewer hold buffers.

==========================================  ===========  ===========
Sign-off (slack, electrical, clocks)        Run 004      Run 005
==========================================  ===========  ===========
Setup, func, SS                             +98.7 ps     +71.6 ps
Hold, func, FF                              +8.9 ps      +8.7 ps
Hold, shift, SS                             -69.1 ps     +22.1 ps
Hold, shift, FF                             -44.2 ps     +6.4 ps
Ports without a buffer                      164          0
Clock checks                                22 of 22     22 of 22
==========================================  ===========  ===========

Sign-off read 243 ps of mean clock arrival at the slow corner, 20.7 ps of skew, 11.1 ps between the
port registers and the mean, and 26.3 ps of clock pin slew. The flow's clock report agrees: at most
273.5 ps of insertion (slow corner), 20.4 ps of skew and 36.7 ps of clock pin slew over all corners.

The flow's own final timing on the same layout read +64.8 ps setup at the slow corner, +9.1 ps hold at the
fast corner and +6.5 ps hold in shift. The block has 46,765 cells (taps and filler aside), 7,594 um2 of
cell area and 2.8% SLVT. Global routing ended without overflow (the fullest area at 90% of what the
detailed router can fill) and detailed routing without violations.

The rules report passes: 91.2% of the clock trunk length is on M6 and M7, 26,056 listed cells have a
free site on each side, and none of 57,915 M7 shapes comes within 0.048 um of a reserved track. The
trunk share is close to its 90% limit, because each trunk net reaches its buffers' pins through M2 to
M5.

Not run here: the sign-off checks other than slack, electrical and clocks, DRC and LVS of the GDS, power
and IR drop, and the equivalence of the routed netlist with the RTL.
