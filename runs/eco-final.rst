eco-final: kit-update ECO of flow5-final, signed off
====================================================

This run carried the signed-off layout of flow5-final (commit ccdd52f) through the late kit release with
``make eco`` and signed it off with ``signoff run signoff/table_xbar_eco.toml --record``, at commit 32ce496
of the ECO scripts (records eco-run1 to eco-run4 show how they came about on the earlier layout). The router
ran on eight threads.

The ECO swapped every drive-1 SLVT logic cell to the same cell in LVT, split the three-group AOI and OAI
cells, removed the fill (with its 150 drive-1 SLVT decaps) and placed it again from unbanned cells::

    eco: 831 drive-1 SLVT cells swapped to LVT, 8 three-group cells split
    eco: before repair
    worst slack max -54.31
    tns max -684.59
    eco: 2654 cells placed anew or resized, 5096 nets to route again
    eco: after repair
    worst slack max 17.60
    eco: round 1 on extracted wires, 1 limits broken
    eco: 9 cells placed anew or resized, 16 nets to route again
    eco: round 2 on extracted wires, 0 limits broken
    worst slack max 14.06
    worst slack min 11.08

The ECO took five minutes. Its own checks (``make check-eco``) passed::

    check: banned instances 0
    check: logic cells changed 1718 of 47713, 3.60%
    check: fill cells changed 6013 of 76635, 7.85%
    check: tap cells changed 0 of 3857, 0.00%
    check: logic cells removed 0, resized 1598, moved 120
    check: logic cells added 819
    check: pins moved 0 of 1708
    check: M1 to M5 nets 40042, capacitance ratio median 1.1000, 1% 1.1000, 99% 1.1000
    check: M6 and M7 (90% or more) nets 398, capacitance ratio median 1.0070, 1% 1.0010, 99% 1.0210

The changed share counts the logic cells of the frozen database that were resized, moved or removed, with
the banned cells left out. Counting the 819 added cells as well gives 5.3 %. Fill carries no logic and is
placed again around the changed cells, so it is reported apart.

Sign-off
--------

::

    PASS  frozen       5 of 5 items passed, 615 s
    PASS  equiv        6 of 6 items passed, 748 s
    PASS  slack        42 of 42 items passed, 1206 s
    PASS  corners      14 of 14 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 2268 s
    PASS  drc          3 of 3 items passed, 2345 s
    PASS  clocks       16 of 16 items passed, 3097 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS table_xbar_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 52 minutes beside the frozen block's own sign-off. With ``runs/signoff.csv`` committed, both
configurations were run again, side by side, on the same layouts::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================  =================  =================
Figure                      flow5-final        eco-final
==========================  =================  =================
setup WNS func SS           +45.0 ps           +21.3 ps
setup WNS shift SS          +71.6 ps           +106.8 ps
hold WNS FF                 +6.3 ps            +10.6 ps
wire capacitance, SS        128.1 pF           137.9 pF
clock skew                  34.6 ps            36.4 ps
port skew                   13.2 ps            13.4 ps
clock pin slew at TT        30.5 ps            31.0 ps
IR drop VDD / VSS           1.06 % / 1.12 %    1.06 % / 1.12 %
power                       69.1 mW            69.4 mW
cells                       48,552             49,371
cell area                   7,393.8 um2        7,497.2 um2
SLVT share                  2.8 %              1.3 %
==========================  =================  =================

Sign-off's frozen figures count 819 cells added, 0 removed, 2,437 resized (the banned swaps included) and
832 moved, fill included, with 7,397 nets routed again. The setup and hold slacks of the router in the table
of runs are its own, on the new extraction rules, at the end of the ECO.
