flow2-run4: wide M9 straps
==========================

The drop of flow2-run2 came from the M9 straps carrying each SRAM's 3 mW to the bumps. This run tried M9
straps of 4.3 um at a 10.8 um pitch, M8 straps over the supply stripes of each SRAM row, input buffers at
the ports and slew repair after hold repair. The router's own estimate of the drop, with the power of the
flow2-run2 sign-off and the pins under the bumps, came to 0.5% and 0.7%.

Global routing did not close:

::

    [WARNING GRT-9012] 41% of the die asks for more than detailed routing can fill, up to 202% near (173.3, 75.2) um.
    [WARNING GRT-1285] 1618 nets must cross the edge of the area from (151.1, 65.0) to (175.6, 109.1) um, but at
    these settings the router counts 1299 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The M6 and M7 pads of the via stacks were as wide as the straps, on every rail and every SRAM supply
stripe, and took the tracks that the buses need over the SRAM field. The deck also caps M9 at 2 um. The
next grid keeps the straps under 2 um and the stack pads at minimum width on M5 to M7.

Slew repair after hold repair also moved hold at the clock tree step from +7.9 ps to -18.6 ps, so hold is
now repaired once more after it.
