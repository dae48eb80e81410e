eco-run3: second ECO round on extracted wires
=============================================

This run is eco-run2 with a second round after detailed routing (``flow/eco.tcl`` of commit fe7ecfe). The
routed design is extracted with the new rules, and slew, setup and hold are repaired on those parasitics,
again by sizing up and buffering alone. The cells of that round are legalized with all others locked, and
their nets are routed again. It ran with ``make eco ECO_START=build/eco_dev/8_final.odb
ECO_BUILD=build/eco_dev/mk2 THREADS=4 CPUS=8-11``, and a copy was signed off with ``--only
electrical,slack,clocks,frozen,routing,placement,equiv``.

The second round found four nets over the slew limit, resized four drivers, added three buffers and 29
hold cells, and routed 88 nets again without violation:

::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    eco: 46 cells placed anew or resized, 88 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

==================================  ============  ============  ============
Figure                              flow3-final   eco-run2      eco-run3
==================================  ============  ============  ============
worst slew at SS (limit 320 ps)     under limit   369.9 ps      319.9 ps
setup WNS, sign-off, func at SS     40.4 ps       27.8 ps       27.7 ps
hold WNS, sign-off, at FF           12.7 ps       14.1 ps       14.1 ps
cells                               48,093        48,618        48,650
cell area                           7,313.0 um2   7,377.6 um2   7,379.4 um2
hold cells                          2,810         2,994         3,023
logic cells of the start changed    0             1,393         1,396 (2.95 %)
fill cells of the start changed     0             4,438         4,475 (5.90 %)
==================================  ============  ============  ============

The electrical and slack checks then passed (13 of 13 and 42 of 42), as did frozen, equivalence,
placement and routing. The worst slew met its limit by only 0.07 ps, since the round repaired slew without
a margin on the router's extraction, which sign-off's matched to a tenth of a picosecond here. The rounds
therefore repair slew to 10 % under the limit from eco-run4 on.

Not checked on these layouts: the gate-level simulation of the sign-off command fails on the frozen
synthesized netlist and on the ECO's alike, because the copy of flow3-final predates the RTL of bank roles
and the reset flag that the testbench now checks. It passes only once the ECO runs on the rebuilt frozen
layout.
