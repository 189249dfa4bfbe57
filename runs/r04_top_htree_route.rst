Top, H-tree and routing on an early partition abstract
======================================================

The top was carried through its H-tree, the clock tree below the top's tap,
global and detailed routing against an abstract written from the partition
after its clock tree (204.7 x 173.9 um, ``clk`` at the middle of the
spine-side edge, 256 to 309 ps of tree inside at SS). The die came out
440.5 x 369.9 um (1.19:1).

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - tap spread SS / TT / FF
     - insertion to the taps at SS
   * - H-tree, placement estimate
     - +23.2 / 0 ps
     - +22.8 / +15.0 ps
     - 0.1 / 0.1 / 0.1 ps
     - 99.6 ps
   * - global route
     - -2.6 / -4.9 ps
     - +17.9 / +2.1 ps
     - 1.8 / 1.5 / 1.4 ps
     - 171 to 173 ps
   * - detailed route, extracted
     - +45.8 / 0 ps
     - +20.6 / +5.0 ps
     - 2.2 / 2.0 / 1.9 ps
     - 125 to 127 ps

Global routing overflow was 0, and the router left 0 markers. The top's own
registers are clocked 398 to 459 ps after the clk pin at SS, with 61 ps of
skew among them.

Two faults were found and fixed on the way. With a non-default rule on the
trunk, the global router put it on M3 to M5 and wound it, so the taps came
20 ps apart: the rule is now taken off during global routing, clock trunks
are held to M6 and M7, and straight guides are laid for the H-tree nets. A
double-width rule is illegal on M6 and M7, so the trunk uses 0.16 um wires
at 0.072 um spacing. About 825 router markers stood at the register files'
pin edge until a routing blockage on M5 along that edge was added for the
detailed route.

Not run: flat timing across both levels (so the insertion and skew limits
are not measured flat), sign-off, and the GDS with the real partition
layout. The abstract was not the routed partition's.
