flow2-run6: grid under the deck's rules, whole sign-off
=======================================================

The power grid of this run has M9 straps of 1.8 um at a 5.8 um pitch, placed at the offset that lays the
most whole straps over the SRAMs, and running to the die edge. M8 straps of 0.36 um lie on every 22nd row
edge between the rails' via stacks, and of 0.34 um on every supply stripe of each SRAM row. The stacks
use single cuts on M5 to M7 and a cut pitch of 0.08 um. The block is fed at 59 M9 pin shapes under the
bumps, two rows of bumps 25 um apart with VDD and VSS alternating. Inputs have a buffer at the port, and
hold is repaired again after slew repair.

It was built with ``make BUILD=build/flow2/run6 gds`` and signed off whole with ``make
BUILD=build/flow2/run6 SIGNOFF_OUT=build/flow2/signoff_full signoff``.

=======================  ================  ================  ================
Figure                   flow2-base        flow2-run3        flow2-run6
=======================  ================  ================  ================
router violations        4                 0                 0
drc (deck)               not run           2 rules failed    pass
IR drop VDD / VSS        not run           7.5% / 12.4%      0.99% / 1.15%
hold cells               5,202             2,823             2,206
hold cell area           422.6 um2         192.1 um2         162.4 um2
cell area                7,479.3 um2       7,308.5 um2       7,292.1 um2
densest bin, placement   59.2%             53.7%             54.9%
SLVT share               2.4%              1.3%              2.2%
=======================  ================  ================  ================

::

    PASS  drc          3 of 3 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1483 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
    Worstcase IR drop: 6.96e-03 V    Percentage drop  : 0.99 %     (VDD)
    Worstcase IR drop: 8.02e-03 V    Percentage drop  : 1.15 %     (VSS)
    PASS  electrical   13 of 13 items passed, 658 s
    PASS  slack        42 of 42 items passed, 661 s

The densest bin at placement lies against the west edge, where the input buffers stand, and leaves only
0.1 point to the 55% limit.

Sign-off
--------

::

    SIGNOFF FAIL table_xbar (not signed off): 27 passed; failed: clocks, record; not applicable: frozen,
    antenna, rebuilt, levels, faults
    FAIL  clocks       14 of 16 items passed, 2137 s
            fail slew/func/TT: 97.68 ps (at most 60), u_scheduler.claim_q[163]$_DFF_P_/CLK; 77 of 8140 pins over
            fail slew/shift/TT: 97.68 ps (at most 60), u_scheduler.claim_q[163]$_DFF_P_/CLK; 77 of 8140 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for table_xbar: run once with --record, and commit it

Every layout, timing, logic and function check passed. The whole run took 36 minutes, most of it in two
single-threaded timing audits at SS.

=====  ======  ================  ================
Mode   Corner  Setup WNS         Hold WNS
=====  ======  ================  ================
func   SS      +32.2 ps          +18.9 ps
func   TT      +250.9 ps         +15.8 ps
func   FF      +323.6 ps         +11.5 ps
shift  SS      +87.0 ps          +18.9 ps
shift  TT      +377.6 ps         +15.8 ps
shift  FF      +540.6 ps         +11.5 ps
=====  ======  ================  ================

TNS is 0 in every mode and corner. Power is 68.7 mW, clock skew 63 ps and port skew 11 ps.

The 77 clock pins over the slew limit all hang on ``clknet_leaf_37_clk``, which the flow also gave the
clock pins of banks 0 and 1 after the tree, one of them 42.6 um from the leaf buffer. At SS their slew is
149 ps. The flow now gives each SRAM a clock buffer of its own, fed from the net above its leaf. In
flow2-run7, built to detailed routing with that change, the worst clock-pin slew at SS by the router's
estimate fell from 157 ps (the same estimate on this run) to 64 ps, routing stayed clean and hold slack
stayed at +12 ps, but hold cells rose from 2,206 to 2,810. That run has not been signed off, and the
record row comes with the next whole run.

The project's own checks passed on the same layout: utilization 48.00%, densest bin 54.9% at placement,
17 balanced chains, SLVT 2.2%, and the shift of every chain in the simulator.
